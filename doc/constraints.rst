Timing constraints
==================

Both levels run on the single clock ``clk``. Each level has one SDC for each
mode, written in ps and fF, and the flow and sign-off read the same files.

============  ==================================  ===================================
level         functional mode (``func``)          scan shift mode (``shift``)
============  ==================================  ===================================
``sbt_rdo``   ``constraints/sbt_rdo_func.sdc``    ``constraints/sbt_rdo_shift.sdc``
``sbt_lane``  ``constraints/sbt_lane_func.sdc``   ``constraints/sbt_lane_shift.sdc``
============  ==================================  ===================================

Clock and modes
---------------

The functional clock has a period of 888.8 ps (1.125 GHz) at the slow corner.
Scan shift runs at 10 ns. In both modes the setup uncertainty is 25 ps and the
hold uncertainty 8 ps, the limits of the specification. ``scan_en`` is held
by case analysis, at 0 in ``func`` and at 1 in ``shift``. It also drives the
test enable of every clock gate, so all gates are open in shift. There are
no multicycle paths or clock groups.

In ``func`` the scan data ports of both levels carry a setup false path
(``set_false_path -setup`` from ``scan_in*`` and to ``scan_out*``), and their
hold stays timed. With ``scan_en`` at 0 every scan flip-flop takes its
functional input, so no register captures a scan input, and the chains'
outputs are observed only in shift. The equivalence proof of each level's
final netlist against its RTL holds ``scan_en`` at 0, leaves ``scan_out`` out
and keeps ``scan_in`` free, while the RTL does not read ``scan_in``. It
therefore shows that no register and no other output depends on a scan input
in the functional mode. Shift keeps the chains timed at 10 ns, setup and hold.
The lane's timing views are written without this exception, so the top sees
the setup arcs of the lane's scan pins and sets the exception for its own
ports.

Variation
---------

Cell and net delays are derated by 5%, early and late, on clock and data
paths. The SRAM models of the kit (``fakeram7_64x256``, ``fakeram_256x128``,
``fakeregfile_128x64`` and ``fakeregfile_64x64``) have one Liberty view that
serves every corner, so their cell delays take a 10% derate instead. Timing
figures through these macros are estimates for that reason. The top must read
the lane through one timing view for each corner. A single view that serves
every corner counts as typical only and would need the 10% derate as well.

Port budgets
------------

A port budget is the time outside the block, counted from the mean clock
arrival at the registers. Each SDC takes the reference from
``at_mean_arrival`` in the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``). Before the clock tree the budget counts from the
ideal edge, and after it from the register nearest the mean arrival. The
minimum external delay is 0 on every port, so hold at a port register is
checked against a transition at the clock edge itself.

The time left inside is the period less the outside budget and the setup
uncertainty. It covers the input buffer and route to the port register, or
the clock-to-output delay and the route from the port register to the pin.

================================  ======  ===========  ==========  ============  ==========
interface                         edge    outside      inside      driver        load
================================  ======  ===========  ==========  ============  ==========
CU stream (``cu_``)               west    400 ps       463.8 ps    BUFx2 (RVT)   5 fF
result record (``res_``)          east    355 ps       508.8 ps    BUFx2 (RVT)   5 fF
level stream (``lvl_``)           east    445 ps       418.8 ps    BUFx2 (RVT)   10 fF
reset and scan inputs             west    400 ps       463.8 ps    BUFx2 (RVT)   5 fF
scan outputs (``scan_out``)       east    400 ps       463.8 ps    BUFx2 (RVT)   5 fF
every top port in ``shift``       both    4,000 ps     5,975 ps    BUFx2 (RVT)   as above
================================  ======  ===========  ==========  ============  ==========

Each budget applies to both directions of its handshake, so ``cu_ready`` has
the 400 ps of the CU stream and ``res_ready`` and ``lvl_ready`` those of their
streams. The shift budget is 40% of the 10 ns period.

Lane budgets
------------

Every lane port is registered at the lane's edge, so the inside of a lane
path holds only the boundary register's clock-to-output delay or setup time,
the port buffer, the route between the pin and the register, and the clock
offset between the levels. The top carries the broadcast and the candidate
descriptor from ``dispatch`` at the west end of the spine to all four lanes,
the costs to ``decide`` at its east end, and the level stream to the output
stage in the east column, so the top takes most of the period:

=========================================  =========  ========  ==========  ==========
interface                                  direction  outside   inside      load
=========================================  =========  ========  ==========  ==========
broadcast, candidate, level stream         input      72%       223.9 ps    10 fF
cost and select                            input      75%       197.2 ps    10 fF
every functional output                    output     80%       152.8 ps    10 fF
reset (``rst_n``)                          input      60%       330.5 ps    10 fF
every port in ``shift``                    both       60%       3,975 ps    10 fF
=========================================  =========  ========  ==========  ==========

The inside is the period less the outside share and the 25 ps of setup
uncertainty, which the lane takes from its own share.

The shares come from flat timing of the final layouts of both levels without
clock offsets between the lanes (``runs/lane_budgets.rst``). The largest use
of the outside on the setup side was 70.0% on the broadcast (``u_lane3``,
the lane farthest from ``dispatch``), 52.1% on select, 76.3% on
``cand_ready`` and 73.1% on ``cost_valid``. Those two outputs and
``bc_free`` end in deep control logic at the top (the dispatch state, the
enables and clock gate of ``decide``), which is why every output has 80%.
Inside the lane they take a flip-flop's clock-to-output delay of about 60 ps
at the slow corner, a port buffer and up to 40 um of route, and the lanes'
port registers are clocked up to 50 ps ahead of their mean, which the
outputs gain and the inputs lose. Each lane input drives a port buffer and
the route to its register, and the 72% leaves 224 ps for that and for the
hold buffers that the fast corner asks.

The sign-off command judges each level against its own budgets and does not
compare them. ``scripts/flat_timing.py`` links both final netlists with
their parasitics and holds every lane pin to the share of its interface at
both corners in both modes.

The lanes' timing views time a lane input against the lane's own register,
which leaves the top side of the path far more than its share, so the top's
layout would not see the budget. Repair at the top therefore holds the path
to each functional lane input to its share of the period less 70 ps, counted
from the launching register's clock pin (``LANE_INPUT_BUDGETS`` in the top's
settings). The 70 ps cover the lanes' registers, which are clocked about 40 ps
before the top's at SS, and the difference between the layout's extraction
and sign-off's. These limits serve repair alone and are in no SDC.
