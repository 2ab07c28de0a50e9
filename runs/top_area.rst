Top area recovery
=================

Release 1.0 placed the four lanes in a top die of 424.66 x 187.92 um
(79,801 um2). The lanes take 59,643 um2 of it, so the top's own area (the
columns, the spine and the channels) was 20,158 um2 for 3,343 um2 of cells
and 3,371 um2 of memories. The target of release 1.1 is a top die of at most
75,000 um2 with every other target of release 1.0 held, the lanes unchanged.
The derivation of the outline is in the specification's floorplan section.
Each floorplan below was built from the same synthesized top and the same
lane views, with four threads, in a build folder of its own.

The region figures come from ``flow/region_report.tcl`` on the placed top
(rows and placed cell area in the west column, the spine and the east
column), and the early drop from ``flow/early_ir.tcl``, a vectorless estimate
on the placed top with the grid fed at its M7 pins. Both are run with
``make -f flow/stages.mk LEVEL=sbt_rdo run SCRIPT=... REPORT_STAGE=3_2_place``.
The early estimate reads higher than sign-off's workload drop (release 1.0:
1.47% against 0.78% on VDD), and is used only to compare floorplans. In every
floorplan its worst point is an output memory's supply pin.

Release 1.0 at global route
---------------------------

.. image:: pictures/top_release_1_0.png
   :width: 600
   :alt: routed top of release 1.0

At global route before repair the top read -50.4 ps of setup slack at SS
(TNS -2,789 ps), from the CU-stream slot registers into ``decide``. The
congestion report listed 519 gcells, 474 of them horizontal in the spine, 630
of the 657 tracks of overflow near ``decide`` (x 300 to 325 um). The placed
rows were 51.6% full in the west column, 33.0% in the spine and 11.3% in the
east column, where an 8 um strip for ``decide`` stood between ``u_lane3`` and
the output memories although ``decide`` is placed in the spine. Lane halos of
2.7 um kept the spine's rows 2.7 um below the lanes.

fp2: narrow columns and an 11 um spine
--------------------------------------

.. image:: pictures/top_area_fp2_placed.png
   :width: 600
   :alt: placed top of fp2

West strip 8 um, east strip 6 um, gaps 1.296 um, spine 11 um, channels
0.864 um with halos of 0.432 um: 393.98 x 185.22 um (72,974 um2).

Global routing failed. The router counted 1,454 nets that must
leave the 9.1 um between the west edge and ``u_cub1`` (the CU buffer's 267
signal pins, the west ports and the input logic) across 1,326 tracks, and 6%
of the die asked for more than detailed routing can fill, up to 149% near
(274.7, 16.0) um, in the lanes' pin band above the 11 um spine. The placed
rows were 52.0% full in the west column, 39.3% in the spine and 19.3% in the
east column. Placement with ideal clocks read -483.3 ps, on a path inside
``u_cu_in`` through a full adder of 229 ps, which the tree stage's repair
brought to +14.2 ps. Diagnosis: the west strip is limited by the routes that
reach the CU buffers' pins, not by its cells, and an 11 um spine cannot carry
the broadcast and the lane output buses. Fix: a 10 um west strip and a 12 um
spine in fp1.

fp1: 10 um west strip, no decide strip, 12 um spine
---------------------------------------------------

fp1's floorplan is that of the final top, whose picture is
``doc/sbt_rdo.png``.

West strip 10 um, east strip 8 um, gaps 2.16 um, spine 12 um, channels
0.864 um with halos of 0.432 um: 399.60 x 186.30 um (74,445 um2). The
memories' own grid takes the same halo as the rows, since a larger one
overlaps rows, and the extra M7 pair at the east edge is added
only where it fits inside the core.

Global routing passed with more congestion than release 1.0: 2,319 gcells in
the report, 1,924 of them horizontal in the spine with 3,188 tracks of
overflow, most of it under ``u_lane2`` and ``u_lane3`` (x 200 to 325 um),
where the broadcast to ``u_lane3`` and the output buses of the other lanes
share the spine. Setup before repair was -178.5 ps (TNS -3,946 ps), worst on
``u_lane1/out_data[127]`` into the output stage through INVx1 drivers on the
long route, and the repair on global routes took it to a positive slack.
Detailed routing ended with 0 violations, and the flow read +24.4 ps setup at
SS and +15.9 ps hold at FF on the final layout. The placed rows were 45.8%
full in the west column (more rows beside the memories with the smaller
halo), 32.9% in the spine and 15.2% in the east column. The early drop was
1.52% (VDD) and 1.57% (VSS), against 1.47% and 1.12% for release 1.0.

The A1 change script then stopped: ``no repeater place within reach of
(269.1, 7.4) on the way of a1_sticky_flag_repeated``. The spine's spare
repeaters were spread over the core width at ``floor(width / 100 um) + 1``
stations, so the narrower core gave four stations 132 um apart (release 1.0
had five, 106 um apart), beyond the script's 120 um reach. Fix: the stations
are now ``ceil(width / 100 um) + 1``, so that they stand at most 100 um
apart, as the specification says; the change scripts are unchanged.

fp3: 14 um spine, narrower east column and gaps
-----------------------------------------------

.. image:: pictures/top_area_fp3_placed.png
   :width: 600
   :alt: placed top of fp3

The picture is of fp3's placement redone, on three threads, with the placement
flow of commit 6fc5e9b, since its build folder was reused. Its figures are
those of the run itself.

West strip 10 um, east strip 6 um, gaps 1.296 um, spine 14 um (as in release
1.0), channels 0.864 um: 395.71 x 187.92 um (74,362 um2). This tried whether
the spine of release 1.0, with the rows now 0.432 um below the lanes, buys
back the congestion of fp1 for the same area.

The congestion report fell to 1,644 gcells (1,360 horizontal in the spine,
1,975 tracks of overflow), but setup before repair was -170.9 ps with a TNS of
-20,400 ps, on the broadcast registers of ``dispatch`` into ``u_lane3``
(``bc_data[217]`` and others). After repair and routing (0 violations) the flow
read +1.0 ps setup at SS, on ``rst_n`` from the west pin to the level stream's
valid register at the east edge, and +15.2 ps hold at FF. The placed rows
were 46.2% full in the west column, 30.7% in the spine and 17.6% in the east
column, and the early drop was 1.48% and 1.57%. The broadcast registers stand in the west column in
both floorplans (``bc_data[93]`` at about (4.4, 62) um), some 300 um of route
from the pins of ``u_lane3``, and fp3's global routes of these nets came out
slower before repair. The cause of that difference was not isolated further.
fp1 was kept: 83 um2 larger, with 23 ps more setup slack in the flow.

Final top: fp1 with the fixes that revision A1 and the SLVT share needed
------------------------------------------------------------------------

Four more faults showed on fp1 once the rest of the flow and the A1 change ran
on it. Each was fixed in the A0 flow, and the change scripts stayed as they
were.

The spine stations. fp1 rebuilt with five stations (``spare_spine_0`` to
``_4`` at x = 2.8, 100.6, 200.4, 298.9 and 397.8 um) routed with 0 violations
and read +13.1 ps setup at SS in the flow, and the A1 script ran through.

The A1 gates in front of record bit 63. That A1 top read -28.1 ps at SS, on
one path: ``res_ready`` through the record's hold term into
``u_decide.res_flag_q``. In A0 that path ends in an AND2 and had 31.2 ps of
slack. A1 replaces the AND2 with a spare inverter and AO22 beside the
register, which adds 33.6 ps of gate delay, 17.8 ps of setup time from the
AO22's slower edge and 7.6 ps on the hold-term net's two more loads: 59 ps in
all. Release 1.0 had that margin without a rule for it (A0 +27.8 ps, A1
+19.7 ps at sign-off). Fix: repair in the top's flow holds the paths into the
register that A1 rewires to an uncertainty of 85 ps, the constraints' 25 ps
and 60 ps for the A1 gates (``A1_REPAIR_UNCERTAINTY``), as the lane's plan
keeps 100 ps in front of its lambda register. The constraints that sign-off
reads are unchanged. The next build read +20.9 ps in A0 and left
``u_decide.res_flag_q`` at +21.4 ps in A1.

The SLVT share. The own SLVT check then failed on that top: 29.7% of 27,779
cells against at most 28% (release 1.0 had 21.4%, fp1 28.0% and fp3 22.4%).
Repair on the global routes of the narrower top had swapped 4,299 of its
buffers and 3,785 logic cells to SLVT, and most of them kept 80 ps or more of
setup slack at SS after routing. Fix: after the routed repair, an SLVT cell
whose paths keep at least 60 ps takes the LVT flavour of its footprint, the
cells with the most slack first, and a swap that leaves less is undone
(``flow/vt_recovery.tcl``, ``VT_RECOVERY_SLACK``). The flavours share their
layout, so no route changes. On that top it took 6,130 of 8,244 SLVT cells to
LVT (7.6% SLVT) and left the worst slack at +20.9 ps.

The A1 spine routes. Sign-off of that A1 top then failed the electrical check
on two pins: ``spare_spine_2_buf/A`` at 0.41 ns and ``spare_93_ao22/A2`` at
0.3206 ns of slew at SS, against 0.32 ns. The script routes each stretch to
the farthest spine station within its 120 um reach, so lane 0's spare NAND2x1
at x = 89.8 um drove 110 um to the station at x = 200.4 um, and a spare BUFx2
drove the 90 um from x = 294.8 um to bit 63's select. Release 1.0 passed with
stretches of the same reach. The A0 sign-off of that top passed every check
that had reported when it was stopped, up to the gate-level simulation. Fix:
the top's spare NAND2 and buffers are NAND2x2 and BUFx4 (``SPARE_DRIVES``), so
that a stretch of the script's full reach stays within the limit, and the
spares are sized with the growth measured on this top (1.28: 3,382 um2 of
routed cells over 2,645 um2 placed), since they had come to 3.12% of the final
cell area.

The final top (commit aeb0cdf) read -52.3 ps (TNS -4,537 ps) at global route
before repair, on ``decide``'s clock gate enable and the broadcast into
``u_lane3``, with 2,066 gcells in the congestion report (1,677 horizontal in
the spine, 2,793 tracks of overflow). It routed with 0 violations and read
+21.6 ps setup at SS and +15.7 ps hold at FF in the flow, 24,160 cells
(3,260.0 um2) with 121.1 um2 of spares (3.71%) and 7.5% SLVT after 3,524 of
5,324 SLVT cells took LVT. The placed rows were 46.0% full in the west column,
33.1% in the spine and 15.3% in the east column, and the early drop was 1.52%
(VDD) and 1.57% (VSS), at ``u_ofifo1``. The A1 script rewired 17 spares and 40
nets, with no cell added, removed or moved, and left ``u_decide.res_flag_q``
at +86.9 ps and the A1 top at +18.6 ps. The lane was rebuilt beside it from
every changed flow script, and its databases and views came out byte-identical
to release 1.0's.

The A1 script took the same kinds of spare at the same places relative to
the lanes and ``decide`` as in release 1.0:

.. list-table::
   :header-rows: 1

   * - use
     - release 1.0
     - release 1.1
   * - ``cost_sat`` and ``cost_valid`` of lanes 0 to 3
     - spare_36/48/63/81_nand2 (NAND2x1) at x 97, 188, 280, 370 um
     - spare_39/51/69/87_nand2 (NAND2x2) at x 98, 179, 272, 351 um
   * - spine repeaters
     - spare_spine_1/2/3_buf and spare_71_buf (BUFx2)
     - spare_spine_2/3_buf and spare_74_buf (BUFx4)
   * - sticky flag flip-flop
     - spare_54_flop at (234.4, 7.4)
     - spare_57_flop at (217.1, 8.2)
   * - set and reset gates of the flag
     - NAND2, NOR2 and INV of spare groups 53, 54 and 56
     - NAND2, NOR2 and INV of spare groups 56, 57 and 60
   * - select in front of record bit 63
     - spare_86_inv and spare_86_ao22 at (400.4, 8.2)
     - spare_95_inv and spare_95_ao22 at (393.1, 8.8)
   * - ``u_decide.res_flag_q``
     - (397.3, 11.1)
     - (385.8, 11.3)

Sign-off and release 1.0 against release 1.1
--------------------------------------------

``signoff run --record`` on the layouts of commit aeb0cdf gave ``SIGNOFF PASS``
at ``sbt_rdo`` (29 passed) and ``sbt_rdo_a1`` (30 passed), with the die goal
of 75,000 um2 beside the locked one. The A0 top's worst setup path at SS runs
from ``u_cu_in.rd_slot`` into ``u_decide.remain[2]``, and the drop is worst at
``u_ofifo1``'s supply pin, as in the early estimate. Flat timing (``make
own-flat``) and the clock report (``make own-clocks``) ran on these runs'
netlists and extraction, and every own check passed on the same layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``top_s4``, ``top_a1_s2``)
     - release 1.1 (``top_r11``, ``top_a1_r11``)
   * - top die
     - 424.66 x 187.92 um, 79,801 um2
     - 399.60 x 186.30 um, 74,445 um2 (-6.7%)
   * - top's own area, and the share its cells and memories take
     - 20,158 um2, 33%
     - 14,802 um2, 45%
   * - lane channels
     - 5.18 um
     - 0.864 um
   * - top cells after routing
     - 26,068, 3,343.2 um2
     - 24,160, 3,260.0 um2
   * - setup WNS and TNS at SS, A0
     - +27.8 ps, 0
     - +23.1 ps, 0
   * - setup WNS at SS, A1
     - +19.7 ps
     - +21.9 ps
   * - hold at FF, A0 and A1
     - +15.3 ps, +15.3 ps
     - +15.5 ps, +15.5 ps
   * - setup at global route before repair (flow)
     - -50.4 ps, TNS -2,789 ps
     - -52.3 ps, TNS -4,537 ps
   * - overflow after routing, router and DRC violations
     - 0, 0, 0
     - 0, 0, 0
   * - static drop, VDD and VSS (top's share 1.0%)
     - 0.78%, 0.75%
     - 0.86%, 0.87%
   * - spares, of final cell area
     - 3.41%
     - 3.71%
   * - SLVT share of top cells
     - 21.4%
     - 7.5%
   * - power on the workload, lanes included, A0 and A1
     - 166.5 mW, 166.1 mW
     - 166.4 mW, 166.1 mW
   * - flat timing, setup at SS and hold at FF
     - +27.8 ps, +13.0 ps
     - +23.1 ps, +13.0 ps
   * - least lane budget slack
     - 28.0 ps at ``u_lane0/cost_valid`` (80%)
     - 24.3 ps at ``u_lane3/bc_data[30]`` (72%)
   * - top clock tree at SS: skew, most latency
     - 38.5 ps, 409 ps
     - 43.1 ps, 404 ps

What was not run: the fp floorplans were not signed off, and their figures are
the flow's. The early drop is the flow's vectorless estimate, not sign-off's.
