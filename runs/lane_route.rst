Lane clock tree, routing and first sign-off
===========================================

The lane was taken from placement to a routed and filled database, its GDS,
its LEF and a timing view for each of the slow, typical and fast corners
(``make sbt_lane-abstract``). The stages after placement run in about a
minute each on eight threads, so each fix below was judged on a complete
run.

Memory pins on M4
-----------------

The first detailed route stopped before routing, with 1,462 memory pins
without an access point. The floorplan placed the memories
with ``place_macro -exact``, which kept their M4 pins off the M4 tracks.
Without ``-exact`` the memories land on the track grid, a shift of under
48 nm.

The next routes left 17 to 34 violations, all at the pin edges of the
memories. One was a short between ``VDD`` and ``net1464`` on M4 at
(56.21, 145.97) um.

``net1464`` drives ``wdata_in[0]``, ``[16]``, ``[32]`` and ``[48]`` of
``u_trp0``. These pins lie in line with the memory's M4 supply stripes,
which start 48 nm inside the edge. The router dropped vias from M5 onto
them, or joined them by a wrong-way M4 wire along the edge, and either
touched the stripes. Two nets also met in the 0.17 um gap between
``u_res0`` and ``u_res1``. Other seeds gave the same 19 faults. The route
stage now puts obstructions on M4 between the pins and the memory's own
obstruction, on M5 over the pin column, and on M1 to M3 in the gaps between
stacked memories, and removes them after routing, so that they never reach
the DEF. An obstruction that started at the pins' inner edge gave 281
faults, and one on M4 in the gaps blocked the corner pins, so neither was
kept. The route then closed with no violation.

First sign-off
--------------

The first whole run (``build/signoff_runs/lane_full_1``) failed on four
causes:

* The tie cells of the spares and their nets had the same names
  (``tie_spare_0``), which the netlist reader refuses. That stopped rtl,
  structure, crossings, equiv, power, ir and gatesim, and left the 164 tie
  nets without parasitics. The nets are now named ``spare_N_low``.
* ``port_buffers``: 60 inputs met a flip-flop with no buffer. Placement now
  buffers every port before repair, and later repair keeps those buffers.
* ``slew/func/TT``: 116.5 ps against 60 ps at ``spare_82_flop/CLK``. The
  memory clock pins had been hung straight on the nearest leaf net of the
  tree. At 25 fF each, three of them on one ``BUFx8`` leaf gave 152 ps at
  the slow corner. Each memory now gets a ``BUFx12f`` of its own, fed from
  the net above the nearest leaf, so that it is clocked with the flops.
* ``record``: the run was not made with ``--record``.

Supply pins for the top
-----------------------

The top's first sign-off found 3.1% of static drop at the lanes, where
sign-off feeds each lane's current in at the middle of its M5 supply pins
(the top's record gives the cause). The lane's M5 straps, which are also
its supply pins, now stand at 2.7 um instead of 5.4 um, 32 pins a net. The
route also gets a last repair on extracted wires. Placement is unchanged.

Figures
-------

Figures of the flow are at the slow corner for setup and the fast corner for
hold, with the constraints' derates and uncertainty, from
``build/sbt_lane/reports/*_summary.txt``. Placement is timed with ideal
clocks, global routing on the routes' estimates, and the routed lane on
extracted wires.

======================  ======  ==========  ===========  ========  ========  ========
stage                   cells   area (um2)  utilization  WNS (ps)  TNS (ps)  hold (ps)
======================  ======  ==========  ===========  ========  ========  ========
placement               27,710  4,055.4     57.1 %       +41.4     0         +3.5
clock tree              31,068  4,416.6     58.5 %       +27.5     0         +15.0
global route            31,568  4,471.5     58.9 %       +21.8     0         +15.0
detailed route          31,568  4,471.5     58.9 %       +30.8     0         +12.2
======================  ======  ==========  ===========  ========  ========  ========

The clock tree has 322 buffers, 288 to 298 ps of latency and 9 ps of skew at
the slow corner, as the tree builder reports it. Hold repair added about
3,000 buffers, most of them on the scan inputs of the chains, since repair
sees ``scan_en`` free. Global routing ended with no overflow, and 27 gcell
edges over the capacity that the 0.25 adjustment leaves (none over the
real one). The detailed route left no violation.

Sign-off
--------

==========================  ===========  ===========  ===========
figure                      lane_full_1  lane_full_2  lane_full_3
==========================  ===========  ===========  ===========
setup, func SS (ps)         +30.1        +36.6        +34.4
hold, func FF (ps)          +2.3         +13.1        +12.6
utilization (%)             58.9         59.0         58.9
static drop (%)             not run      0.66         0.44
clock slew at TT (ps)       116.5        26.1         34.6
router violations           0            0            0
drc violations              0            0            0
==========================  ===========  ===========  ===========

``lane_full_1`` failed as described above, and its drop was not computed.
``lane_full_2``, on the layout with 16 supply pins a net, passed every check
but ``record``, which needs a run with ``--record``. ``lane_full_3`` ran on
the final layout, with ``--record`` and on the RTL of commit 2307e40, whose
assertions wait for the first reset, and ended in ``SIGNOFF PASS sbt_lane``.
Its setup slack at the typical and fast corners is +163.9 ps and +205.8 ps,
and its hold slack at the slow and typical corners +34.7 ps and +22.5 ps.
The drc deck ran on 36 of the lane's 162 windows, as sign-off chooses.
