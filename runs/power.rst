Workload power recovery
=======================

Release 1.1 spent 166.4 mW on the bench's workload, 35.0 mW in each lane and
26.3 mW in the top's own cells and memories. Almost all of it was the
memories' clock pins. The memory Liberty charges a full access's internal
energy on every rising and falling edge of each clock pin, enabled or not,
and every memory clock pin was an ungated leaf of the register tree. Release
1.2 gates each memory clock pin by its own port's enable (the specification's
Clocking section), with goals of 16 mW a lane and 80 mW for the block.

Every power figure here is an estimate on the abstract memory models. Their
Liberty charges the whole clock energy on every edge, where a compiled memory
charges much less on a deselected cycle, so the saving in silicon is smaller
than the one measured here. The power figures come from the sign-off
command's power check (typical corner, activity of the workload run on the
final netlist) and were split with ``scripts/power_breakdown.py``; the
figures per corner come from ``scripts/power_corners.py`` on the same runs.

Where the power went
--------------------

Release 1.1, lane run of the release run ``release_1_1``, in mW:

================================  ==================  ========  =======  =====  ==========  =====  =======
memory                            cell                internal  leakage  total  clock pin   edges  enabled
================================  ==================  ========  =======  =====  ==========  =====  =======
``u_quant.u_level_store.u_lvl``   fakeregfile_64x64   6.06      0.129    6.19   rclk        100%   3.5%
                                                                                wclk        100%   9.2%
``u_store.u_res0``                fakeram7_64x256     3.03      0.129    3.16   clk         100%   22.3%
``u_store.u_res1``                fakeram7_64x256     3.03      0.129    3.16   clk         100%   24.0%
``u_trp0``                        fakeregfile_128x64  6.06      0.129    6.19   rclk        100%   23.3%
                                                                                wclk        100%   10.1%
``u_trp1``                        fakeregfile_128x64  6.06      0.129    6.19   rclk        100%   12.1%
                                                                                wclk        100%   11.1%
``u_cub0``, ``u_cub1`` (top)      fakeram_256x128     3.03      0.129    3.16   clk         100%   4.2%
``u_ofifo0``, ``u_ofifo1`` (top)  fakeregfile_128x64  6.06      0.129    6.19   rclk, wclk  100%   1.2%
================================  ==================  ========  =======  =====  ==========  =====  =======

"edges" is the clock pin's edges as a share of the clock's, and "enabled"
the share of cycles in which the port's enable is high (static probability
of the enable pin in the workload's activity). Each clock pin costs 3.03 mW,
so the lane's eight pins took 24.2 mW and the top's six 18.2 mW.

The change
----------

Each memory wrapper holds one clock gate for each clock pin, enabled by that
port's enable, which also stays on the memory's enable pin. The bench's ten
runs give the same records, level packets and ``cu16_cycles`` (1196) as
release 1.1, and the wrappers assert that every gated edge carries an access
(``tb/README.rst`` lists the survivor of a gate held open and the faults tried
by hand). The clock-tree stage takes each gate's clock input off the net while
the tree is built, hangs it on the tree afterwards and puts a clock buffer of
its own in front of each memory pin, since an ICGx1 alone would drive a 25 fF
pin to about 220 ps of slew.

Attempts
--------

**Gate on the leaf buffer's input (g1).** The plan hung each gate where the
memory's clock buffer had hung, on the input net of the nearest leaf buffer.
The lane signed off (setup +16.0 ps, hold +11.1 ps, 14.24 mW, run ``lane_g1``)
but its memory pins arrived 38 to 46 ps after the flip-flops at SS (release
1.1: +2 to +17 ps), and hold repair added 441 buffers at the memory inputs
(2,747 against 2,306). The late memory pins set the maximum clock insertion of
the lane's timing view (261 to 318 ps against 237 to 303 ps), against which
the top's tree builder balances its own registers, and the top's registers
came 82 ps later than in release 1.1 (482.5 against 400.2 ps mean at SS on
the routed top). Flat timing on the layouts' own extraction then failed:

::

    FAIL hold/func/fast: WNS -8.3 ps, TNS -41.1 ps      (cu_data[63] into u_cu_in.in_data[63])
    FAIL budget/func/slow/input/setup: 56 of 1340 pins short ... -42.7 ps at u_lane3/bc_data[162]
    FAIL budget/func/slow/output/setup: 4 of 680 pins short ... -11.9 ps at u_lane0/out_data[101]

**Broadcast registers in the middle of the spine (on g1).** Release 1.1
places ``bc_data[93]`` near (4.4, 62) um, some 300 um of route from
``u_lane3``. A region for ``u_dispatch.bc_*`` under the middle of the spine
(``BROADCAST_REGION = middle``) was judged once at placement against the
same top without it:

==========================================  ==============  ==============
placed top, SS, ideal clocks                west end        middle
==========================================  ==============  ==============
setup WNS, TNS                              -40.1, -170 ps  -3.9, -7.3 ps
worst slack to ``u_lane3`` broadcast pins   69.3 ps         121.1 ps
worst slack into the broadcast registers    40.1 ps         23.4 ps
global route, overflowing gcell edges       3,131           12,141
detailed route faults                       0               1,133
==========================================  ==============  ==============

The worst placed paths of both were inside ``dispatch`` (``magnitude`` into
``pair``), not on the broadcast. The registers in the middle pull the 256-bit
bus east from ``dispatch`` and back west to ``u_lane0`` and ``u_lane1``, so the
spine west of them carries it twice: the router's faults (502 end-of-line
keep-out, 246 shorts, 225 end-of-line spacing) lay at x 60 to 130 um in the
spine. The region was dropped.

**Gate one tree level higher (g2).** The gate and the memory pin's buffer take
about two tree buffers' delay, so the gate now hangs one level above the
leaf buffer's input (``MEMORY_GATE_LEVELS = 1``). The routed lane's memory
pins arrive -4 to +3 ps from the flip-flops at SS and -4 to +4 ps at FF, the
view's maximum insertion is back to 232 to 269 ps, and the lane has 936 fewer
cells than g1. The top's registers came back to 406.6 ps at SS, and flat hold
passed, but two lane inputs still missed their budgets on the top's side:

::

    FAIL budget/func/slow/input/setup: 24 of 1340 pins short ... -57.5 ps at u_lane1/rst_n held to 60%;
         -45.3 ps at u_lane3/bc_data[20] held to 72%

The path to ``u_lane3/bc_data[20]`` crossed the spine through six inverters
that repair had strung (622 ps outside the lane against 640). The top's flow
never saw the budget, because the lane's view times a lane input against the
lane's own register, which leaves the top side far more than its share.

**Lane inputs held to their budgets in repair (g3, g4).** Repair at the top now
holds the path to each lane input to its share of the period less a margin,
counted from the launching register (``LANE_INPUT_BUDGETS``,
``flow/repair_modes.tcl``). Sign-off does not see these limits. With a
margin of 30 ps (g3) three ``u_lane3/bc_data`` pins still missed by up to
17.3 ps, because flat timing counts a lane pin from that lane's own registers,
which are clocked about 40 ps before the top's. g4 takes a margin of 70 ps.
Flat timing on the layouts' own extraction then passed with setup +24.3 ps,
hold +11.1 ps and every lane pin within its share (least budget slack 14.2 ps
at ``u_lane3/bc_data[128]``, run ``top_g4``).

======================================  ==============  ==============  ==============  ==============
routed top, layouts' extraction         g1              g2              g3              g4
======================================  ==============  ==============  ==============  ==============
mean clock of the top's registers, SS   482.5 ps        406.6 ps                        406.9 ps
flat setup, hold                        +21.8, -8.3 ps  +8.2, +11.1 ps  +0.2, +11.1 ps  +24.3, +11.1 ps
lane pins short of their budgets        60              24              3               0
least budget slack                      -42.7 ps        -57.5 ps        -17.3 ps        14.2 ps
cells                                   29,505          26,679          27,447          27,343
======================================  ==============  ==============  ==============  ==============

Release 1.1 had 400.2 ps at the top's registers and 24,160 cells at the top.

The lane
--------

Lane, sign-off runs ``release_1_1`` and ``lane_s13`` (the lane of release
1.2 in the outline of release 1.1), in mW:

=============  ===========  ===========
class          release 1.1  release 1.2
=============  ===========  ===========
power          35.03        13.99
internal       29.49        8.54
switching      2.25         2.17
leakage        0.69         0.69
clock          2.21         1.87
sequential     4.02         3.99
combinational  1.31         1.37
macro          27.49        6.76
=============  ===========  ===========

"macro" holds the memories' Liberty power and the specification's fixed
2.6 mW. Each gated clock pin now toggles in exactly the share of cycles in
which its port is enabled:

=================================  =======  =========  =======  =======
memory                             release  clock pin  edges    enabled
                                   1.2 mW
=================================  =======  =========  =======  =======
``u_quant.u_level_store.u_lvl``    0.51     rclk       3.5%     3.5%
                                            wclk       9.2%     9.2%
``u_store.u_res0``                 0.81     clk        22.3%    22.3%
``u_store.u_res1``                 0.86     clk        24.0%    24.0%
``u_trp0``                         1.14     rclk       23.3%    23.3%
                                            wclk       10.1%    10.1%
``u_trp1``                         0.83     rclk       12.1%    12.1%
                                            wclk       11.1%    11.1%
=================================  =======  =========  =======  =======

The lane's sequential power (4.0 mW) stayed. It was not worked on, since the
goal was met without it. The clock tree's fell from 2.2 to 1.9 mW, because
the held outline's tree has fewer levels with the skew limit of 40 ps
(``runs/lane_outline.rst``).

==========================================  ===============  ===============
lane, sign-off                              release 1.1      release 1.2
==========================================  ===============  ===============
setup at SS, hold at FF                     +9.8, +10.2 ps   +7.3, +12.4 ps
A1 setup at SS, hold at FF                  +9.4, +10.3 ps   +4.2, +12.5 ps
static drop, worst rail                     0.44%            0.10%
cells, cell area                            32,084, 4,518    32,222, 4,513
clock skew, insertion, slew                 19.2, 227, 32.4  26.7, 242, 33.8
power per corner SS, TT, FF                                  12.8, 14.0, 16.1
==========================================  ===============  ===============

The routed lane's gates have at least 101.4 ps of enable slack at SS
(``u_store.u_res1``), the memory outputs at least 218.6 ps, and the memory
inputs at least 20.0 ps of hold at FF (``flow/memory_clocks.tcl`` on the
layout's extraction). At placement (the same script on ``3_2_place``), with
ideal clocks, the least enable slack was 244.8 ps (``u_store.u_res1``). It
falls by about 140 ps to the routed figure because the gate hangs above the
leaf buffers, so its clock pin is reached 66 to 88 ps before the flip-flops'
at SS and the enable, launched from those flip-flops, has that much less
time, with the tree's skew on top. Revision A1 found its spares on the new
lane: 56 nets rerouted, no cell added, removed or moved, and the lambda
register keeps 316.6 ps of setup slack at SS (349.0 ps in A0).

The top
-------

The top of g4 was rebuilt around the lanes of the held outline, with the
tree of ``runs/top_tree.rst``, and signed off (``top_s14``) with the lanes of
``lane_s13``, and revision A1 on it (``top_a1_s14``), both with the power
goals. The earlier signed-off top of release 1.2 (``top_s12``, 65.25 mW) was
not reproducible from a clean build (``runs/release_run.rst``), and its
figures are replaced here.

==========================================  ===============  ===============
top, sign-off                               release 1.1      release 1.2
==========================================  ===============  ===============
power on the workload, lanes included       166.44 mW        64.20 mW
top's own cells and memories                26.33 mW         8.24 mW
A1 power                                    166.11 mW        63.35 mW
setup at SS, hold at FF (A0)                +23.1, +15.5 ps  +29.9, +15.0 ps
setup at SS, hold at FF (A1)                +21.9, +15.5 ps  +29.1, +15.0 ps
static drop, worst rail                     0.87%            0.32%
cells, cell area                            24,160, 3,260    26,453, 3,404
clock skew, insertion, slew                 43.1, 404, 26.1  46.9, 384, 35.6
flat setup, hold, least budget slack        +23.1, +13.0,    +19.7, +12.4,
                                            24.3 ps          11.5 ps
power per corner SS, TT, FF                                  58.8, 64.2, 73.9
==========================================  ===============  ===============

Of the top's own 8.24 mW, its four memories take 0.92 mW, its clock tree
1.66 mW and its sequential cells 2.63 mW. The top's memory gates hang one
level above the nearest leaf buffer's input like the lane's. Their memory
pins arrive -3 to +8 ps from the top's registers at SS and the gates' clock
pins 75 to 82 ps before them, and the gates keep at least 125.9 ps of enable
slack (``u_cub0``), against 214.7 ps at placement with ideal clocks. The
memory inputs keep at least 21.8 ps of hold at FF. The top has 2,293 more
cells than in release 1.1, mostly hold buffers, and its spares are 3.56% of
its cell area. Revision A1 found its spares on the new top (40 nets
rerouted, no cell changed), and the A1 equivalence and the XOR (all 17 layers
below M1 identical) passed on the layouts of commit b800874.

Not run: any power figure on a compiled memory's model. The lane's
sequential power was not worked on.
