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
test enable of every clock gate, so all gates are open in shift. This case
analysis is the only exception in either level. There are no false paths,
multicycle paths or clock groups.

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

Every lane port is registered inside the lane, so the lane needs little time
for its own side of a port path, while the top must carry the broadcast and the
costs along the spine to all four lanes. The lane budgets therefore start
from 60% of the period outside the lane, for inputs and for outputs alike:

================  =================  =============  ==========
mode              outside the lane   inside         load
================  =================  =============  ==========
``func``          533.3 ps           330.5 ps       10 fF
``shift``         6,000 ps           3,975 ps       10 fF
================  =================  =============  ==========

The 330.5 ps inside holds a port register's clock-to-output delay and a
buffer to a pin on the south edge, or a buffer and the route from a pin to a
register, with room for the lane's clock tree. The setup uncertainty is taken
from the lane's share, so the top keeps the whole 533.3 ps for its register
and its route, of which the longest is the broadcast from ``dispatch`` to
``u_lane3``. The lane's outputs drive 10 fF, which is about 60 um of M3 or M5
at 0.16 fF/um (50 fF over 320 um of spine) and the top's first buffer. Every
lane input is driven by a BUFx2, as at the top.

The sign-off command judges each level against its own budgets and does not
compare them. The split is confirmed only by flat timing across both levels,
from each level's final netlist and parasitics, and that run has not been made
yet.
