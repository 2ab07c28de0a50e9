Top clock tree in release 1.2
=============================

With the lane outline of release 1.1 held (``runs/lane_outline.rst``), the
lanes and the top were rebuilt at commit 1d77e25 and signed off with
``--record`` (``lane_s13``, ``lane_a1_s13``, ``top_s13``, ``top_a1_s13``). All
four configurations gave ``SIGNOFF PASS`` and every own check beside them
passed, but the two checks that look across the hierarchy failed on the
sign-off extraction:

::

    FAIL budget/func/slow/input/setup: 7 of 1340 pins short, least path slack 38.8 ps at u_lane3/bc_data[96];
         least budget slack ... -18.7 ps at u_lane3/bc_data[96] held to 72%
    FAIL port_spread/func/slow: 536 port registers, farthest 60.3 ps from the mean 433.4 ps
         at u_lane2/bc_data_q[79]$_DFF_P_/CLK (port scan_out[16]), limit 44.4 ps; 16 over

Both came from the top's tree. Its flip-flops were clocked at 433.4 ps mean at
SS, and the lanes' flip-flops 27.4, 25.3, 49.2 and 30.0 ps before them. The
path to ``u_lane3/bc_data[96]`` starts at a broadcast register clocked at
468.5 ps behind the ``dispatch`` clock gate and ends in a lane clocked about
65 ps earlier, so the top's side took 74.1% of the period against its 72%.
The last flip-flop of each of lane 2's scan chains drives a top scan output,
so it is a port register of the top, and lane 2's early clock put it 60.3 ps
from the top's mean.

With its skew limit of 25 ps, the tree builder held back 56 ps for what
legalizing and routing may add and balanced the tree to 9.6 ps, with 146.5 to
412.4 ps of latency and the registers 88.7 ps apart by the timer after
routing estimates. It advised a limit of about 66 ps. This is the trap that
the lane met in the held outline, where a limit of 40 ps gave a shallower
tree than 25 ps.

Attempts
--------

Each attempt reran the top from the clock tree on, with the lanes unchanged,
and was judged by sign-off's timing checks (``signoff run --only
parasitics,slack,clocks``) and by both own checks on that extraction.

==========================================  ==============  ==============  ==============  ==============
top at SS, hold at FF                       skew 25         skew 66         budget margin   skew 66 and
                                            (``top_s13``)   (kept)          100 ps          margin 100 ps
==========================================  ==============  ==============  ==============  ==============
cells                                       27,311          26,453          26,974          26,748
sign-off setup, hold                        +19.3, +15.3    +29.9, +15.0    +23.0, +11.7    +6.1, +14.0
top flip-flops, mean arrival                433.4 ps        383.5 ps        437.3 ps        368.5 ps
lanes against the top's flip-flops          -27 to -49 ps   -16 to -29 ps   -56 to -68 ps   -17 to -25 ps
flat setup, hold                            +19.7, +12.4    +19.7, +12.4    +19.7, +8.0     +19.7, +12.4
least lane budget slack                     -18.7 ps        11.5 ps         -24.7 ps        13.8 ps
port spread of the top, SS (44.4 ps)        60.3 ps         39.8 ps         78.9 ps         35.9 ps
==========================================  ==============  ==============  ==============  ==============

A repair margin of 100 ps on the lane inputs (``LANE_BUDGET_MARGIN``, 70 ps
before) alone made things worse: the tree came out as at 25 ps, repair then
put the top's flip-flops later still, and ``u_lane2/rst_n`` (60%) missed its
budget by 24.7 ps. With the skew limit of 66 ps the builder found nothing to
gain by skew on purpose, and the tree reached 120.9 to 375.2 ps. Both checks
then pass, and sign-off setup rises by 10.6 ps. The margin of 100 ps on top
of it gained 2.3 ps of budget slack and cost 23.8 ps of sign-off setup, so
the top keeps the margin of 70 ps and takes the limit of 66 ps
(``flow/sbt_rdo.mk``, commit b800874).

Not done: the port spread keeps 4.6 ps and the least lane budget 11.5 ps,
and neither was worked on further.
