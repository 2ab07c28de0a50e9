Transform engine repair
=======================

Two defects of the lane's transform engine were repaired in release 1.2.1,
and both levels were laid out again from synthesis.

The 32-point DST-VII row had two mistyped magnitudes, ``a[11] = 45`` and
``a[28] = 88`` in place of H.266's 46 and 87, in the specification's kernel
table, the model and the lane's kernel table. Both values lie within one of
the sine formula that the model's tests check, so those tests could not find
them. Every region with a 32-sample side was transformed, quantized and
reconstructed with the wrong row, in the model and the RTL alike, so the bench
agreed with the design. The case ``side32`` now compares level packets of such
regions with the corrected model, and a model test holds the row to H.266's.
On a copy of the RTL with the old row, ``side32`` fails with 12 error lines,
the first at record 0 (``make bench-old-engine``).

At eight multipliers the second pass read a ``u_trp0`` word in the cycle in
which the first pass wrote its last lane. The second pass starts once fewer
values are left in the holder than it has inputs, and pass 1 wrote each group
from its lowest output up, so its last write went to the word that pass 2
reads first. Pass 1 now pops each group from its highest output down. The
start rule is unchanged, so every cycle count is too: 1196 cycles for the
16x16 CU at four multipliers and 692 at eight. On a copy of the RTL with the
old pop order, the case ``side4`` at eight multipliers fires the lane's
same-word assertion 66 times (``make bench-old-engine``), and the workload
run 112 times (``runs/eight_multipliers.rst``). The bench now fails a run
whose log holds any error line, which it did not before.

Synthesis gave 26,291 cells a lane (26,377 before) and 15,095 at the top.

Lane layout
-----------

The lane was laid out three times. Each was judged by sign-off's timing
checks alone (``signoff run --only parasitics,slack,clocks``).

**First layout (r1).** The flow's last timing read setup +5.9 ps at SS, but
sign-off read -4.5 ps at ``bc_data[102]``, with 56 of 10,164 ends missing by
91.9 ps in all, every one an input port path. The path is an input buffer
and three hold buffers (173 ps) into the port register, and it counts from
the outside delay of 72% of the period after the mean clock arrival. Sign-off
places that arrival at 247.0 ps at SS and the flow at 239.2 ps, so the same
path reads 7.8 ps worse at sign-off, and extraction adds about 2.6 ps. The
register's hold at FF read +32.9 ps in the flow, more than it needs.

**Routed repair aimed at 20 ps (r2).** The repair after routing was given a
setup margin of 20 ps in place of 5 ps. Its only round gained too little for
its area and was undone, and sign-off read -2.7 ps at ``sel_data[1]`` (11
ends, 14.5 ps in all). The margin was set back to 5 ps.

**Input paths to 20 ps (r3).** A step after the routed repair
(``flow/input_paths.tcl``) takes each input path with less than 20 ps of
setup slack in the flow and gives its cells, from the port inwards, the next
faster threshold flavour until the path reaches 20 ps. A swap that leaves the
register less than the routed hold margin of 10 ps at FF, or gains nothing, is
undone. The flavours share their layouts, so no route changes. It took 207
paths and 282 swaps, and sign-off read setup +10.2 ps at ``bc_data[51]`` and
hold +15.0 ps at FF.

===========================  ==============  ==============  ==============
lane                         r1              r2              r3
===========================  ==============  ==============  ==============
flow, setup at SS            +5.9 ps         +6.3 ps         +14.7 ps
flow, hold at FF             +15.1 ps        +15.1 ps        +12.5 ps
sign-off, setup at SS        -4.5 ps         -2.7 ps         +10.2 ps
ends missing setup           56              11              0
sign-off, hold at FF         +15.0 ps        not read        +15.0 ps
===========================  ==============  ==============  ==============

Top layout
----------

The top was laid out once on the lane of r3, with its settings of release
1.2. Sign-off's timing checks read setup +21.0 ps at SS and hold +16.1 ps at
FF. Flat timing on the same extraction (``make own-flat``) read setup +27.0
ps and hold +15.0 ps with every lane pin within its share. The least budget
slack is 4.5 ps at ``u_lane3/bc_data[128]`` (72%), against 11.5 ps in release
1.2, and the top's port spread keeps 9.2 ps of its 44.4 ps.
