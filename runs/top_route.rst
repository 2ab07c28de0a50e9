Top clock tree, routing and first sign-off
==========================================

The top was placed, given its clock tree, routed and filled from the routed
lane's LEF and timing views, and its GDS holds the lane's GDS as a cell
(``make sbt_rdo-final``). Each run through the stages after placement takes
about three minutes on four threads.

Routing faults at the lanes
---------------------------

The obstructions that the route stage puts at the memories' pin edges (see
the lane's record) were first put at every block, the lanes too. Their strip
below each lane covered the lanes' M3 pins, and the route left 4,604 faults,
most of them between nets and the lanes or the obstructions. Only the
memories get them now, and the top routes with no fault.

Crosstalk buffers on global routes
----------------------------------

The first complete route missed by 195 ps on extracted wires. The repair on
global routes had put 4,034 buffers into the top, on 3,982 nets, after
finding 3,167 nets into or over the lanes that it took to need sharper edges.

Setup on the routes' estimates went from -201 ps before that repair to
-374 ps after it. These are cures against crosstalk, which sign-off does not
judge. With them turned off in the repair hook the same route gave -163 ps,
and the worst paths were then the lanes' scan chains alone.

Scan chains through the top
---------------------------

Chains 0 to 31 run from the top's ``scan_in`` on the west edge straight to
the lanes and from the lanes straight to ``scan_out`` on the east edge, with
no register at the top. In the functional mode these ports have 400 ps
outside the die, so the chains of ``u_lane3`` cross about 420 um of the top,
and the chains of ``u_lane0`` cross it again on their way out. The tree
balances each lane on the longest internal latency of its view (about 330 ps
at the slow corner, against a mean of about 270 ps), so the lanes' flops
clock ahead of the top's registers, whose mean arrival sets the port budgets.
The scan inputs of ``u_lane3`` lose that difference, and the scan outputs of
``u_lane0`` gain it.

Buffers ahead of the clock pins of the two east lanes give it back where the
scan inputs arrive. Repair on extracted wires after the route, with rounds
that end worse undone, closes what is left:

=======================================  ========  ========  =====================
run                                      WNS (ps)  TNS (ps)  worst end
=======================================  ========  ========  =====================
no crosstalk cures                       -163.1    -2,136    ``u_lane3/scan_in``
two and one buffers at lanes 3 and 2     -21.2     -36.0     ``u_lane3/scan_in``
four and two buffers, repair on routes   +7.7      0         ``u_decide.u_cg``
the same, faster clock gate in decide    +4.0      0         ``u_lane2/scan_out``
=======================================  ========  ========  =====================

The second row is the layout of ``top_full_1``, where sign-off read -22.0 ps
at two endpoints. The last two rows are on the final grid below. Runs of the same
stages moved by about 20 ps with any small change, and on a denser grid three
and one, or two and one buffers gave -83 ps and -93 ps, so the last row is one
draw rather than a margin. The scan paths would be safe with a register on
each chain at the top's edge, or with functional-mode budgets on the scan
ports that count their crossing.

Supply drop at the lanes
------------------------

The first whole run (``build/signoff_runs/top_full_1``) found the static
drop at the lanes three times the top's share::

  fail drop/VDD: 3.0999 % (at most 1), 21.7 mV at u_lane3 (349.656, 101.25)
  fail drop/VSS: 3.1081 % (at most 1), 21.8 mV at u_lane3 (349.464, 101.246)

Sign-off feeds each lane's current in at the middle of the lane's M5 supply
pins, y = 101.25 um at the top. The lane had 16 pins a net, so 3.1 mA ran
through each, through 2 to 3 um of a 0.12 um wide M5 pin and one two-cut V5
via to the nearest M6 strap. The lane's M5 straps now stand at 2.7 um
(32 pins a net), and the top's grid over the lanes has M6 straps of its own,
0.576 um wide every 5.4 um, with the VSS and VDD straps 0.336 um either side
of the pins' middle. The spine keeps the sparse straps.

The drop was computed on each new layout with a copy of sign-off's own drop
script:

============================================  ========  ========  ========
top grid over the lanes                       VDD (%)   VSS (%)   WNS (ps)
============================================  ========  ========  ========
0.288 um M6 every 5.4 um, 16 pins a net       3.10      3.11      -22.0
0.576 um M6 every 2.7 um over the whole die   not run   not run   overflow
0.576 um M6 every 2.7 um over the lanes       0.88      0.86      -24.3
0.576 um M6 every 5.4 um at the pins' middle  0.88      0.83      +7.7
============================================  ========  ========  ========

The first row is sign-off's own figure, the others the copy's. The second
grid overflowed the spine in global routing. The third took
M6 tracks from the routes that cross the lanes, and missed by 24 ps with four
and two delay buffers and by 83 and 93 ps with fewer. The worst VDD drop of
the last layout is at ``u_ofifo1`` (0.88%), which the grid change did not
touch, so the top's share has 0.12 points to spare.

Figures
-------

Figures of the flow for the last layout, at the slow corner for setup and
the fast corner for hold. Utilization counts the lanes as macros. Global
routing ended with no overflow. Its 2,740 gcell edges over the capacity
that the 0.25 adjustment leaves all had free tracks.

==================  ======  ==========  ===========  ========  =========  ========
stage               cells   area (um2)  utilization  WNS (ps)  TNS (ps)   hold (ps)
==================  ======  ==========  ===========  ========  =========  ========
placement           19,357  2,733.3     84.0 %       +22.1     0          +19.5
clock tree          22,470  3,013.8     84.2 %       +22.8     0          +15.0
global route        25,296  3,294.5     84.6 %       -106.6    -11,221    +15.1
detailed route      25,368  3,301.1     84.6 %       +4.0      0          +15.0
==================  ======  ==========  ===========  ========  =========  ========

The global-route figures rest on the routes' estimates, which read the long
crossings about 100 ps slower than extraction does. The routed figures are
those of the final stage, with fill, on extracted wires.

Clock gate of decide
--------------------

``top_full_2`` ran on the third row of the scan table and missed by one
path::

  fail setup/func/SS: -0.003575 ns (at least 0), u_lane3/bc_free to u_decide.u_cg.u_icg/ENA

The flow read +7.7 ps on the same path. The gate's clock pin is near the
root of the tree, its enable comes from ``u_lane3``, whose clock is delayed,
and the RVT ``ICGx1`` asks 64 ps of setup. Clock gates are kept from repair,
so after the route the stage now swaps a gate whose enable has less than
25 ps of slack to the SLVT cell of the same footprint. The flavours share
their layout, and the routes stay. The enable went to +28.9 ps in the flow.
The last layout is routed with four threads, as every stage of both levels
was, since a run repeats exactly only at the same thread count (eight
threads gave another route).

Every other check of ``top_full_2`` that finished passed, ir (after the grid
change below) and gatesim (after the RTL change of commit 2307e40) among
them. It was stopped in drc to start the run on the last layout,
``top_full_3``.

First sign-off
--------------

``top_full_1`` ran on the layout of the second row of the scan table, with
the first grid. Beside slack and ir, it failed:

* ``gatesim``: every test stopped at time 0 on a lane assertion
  (``quant_path.sv:337``), since the lanes run as RTL from a random state.
  The assertions now wait for the first reset (commit 2307e40); the lane's
  netlist did not change.
* ``levels``: the lane's run that it found was made before that RTL change.

Drc passed on 164 of the top's 817 windows, and every other check passed.
The run after the fixes is ``top_full_2``.

Last sign-off
-------------

``top_full_3`` ran on the layout with the SLVT clock gate and missed by
3.1 ps at five endpoints, all from ``u_lane3`` to registers of ``decide``::

  fail setup/func/SS: -0.003075 ns (at least 0), u_lane3/bc_free to u_decide.slot_wcode[2][0]$_DFFE_PP_/D; 5 of 8311 endpoints miss, by 0.006394 ns in all

Its other timing figures: setup +113.2 ps at the typical and +169.0 ps at
the fast corner, hold +15.1 ps at the fast, +23.6 ps at the typical and
+38.0 ps at the slow corner, and in the shift mode +5.49 ns of setup and
+15.1 ps of hold. The static drop was 0.88% on VDD and 0.83% on VSS, the
figures that the copy of the drop script had given. The run stopped after
gatesim, before drc, mutants, levels and record.

The flow read +8.7 ps on these paths, so sign-off reads the paths out of the
delayed lane about 12 ps worse than the flow. The miss stands in the pending
list. A route of the same clock tree with the repair on extracted wires
aiming at 20 ps instead of 5 ps gave +15.2 ps in the flow, with hold
unchanged at +15.0 ps. The flow now aims at 20 ps (commit 3bdd323). That
layout was built from a clean copy of the checkout, where the lane came out
byte-identical to the signed-off lane, and ``top_full_4`` signs it.


Signed-off layout
-----------------

With the repair aiming at 20 ps, ``top_full_5`` gave ``SIGNOFF PASS
sbt_rdo`` (29 checks passed), on the layout of commit 3bdd323::

  setup_slack_ns=0.00953 hold_slack_ns=0.015122 power_mw=166.07
  ir_drop_pct=0.882 drc_violations=0 router_violations=0

``top_full_4``, on the same layout, failed only because the pending row of
the earlier miss no longer had anything under it, and the row was removed.
