Whole sign-off from a clean checkout
====================================

The design is signed off when one ``make signoff`` from a clean checkout,
with an empty build folder, rebuilds every level of both revisions to GDS and
gives ``SIGNOFF PASS`` at each, and every own check passes. Before this record
the stages and checks had been run one at a time in one build folder. Each
run below started from a fresh clone of the commit named, with ``build``
linked to a new empty folder outside the checkout.

First run, commit afe4526
-------------------------

The layouts of both revisions were rebuilt in 27 minutes, and their DEF and
figures matched those of the working build (top DEF byte for byte; lane 32,084
cells, 4,517.9 um2; top 26,068 cells, 3,343.2 um2). The sign-off runs of the
lane and the top of A0 went side by side on CPUs 0-3 and 4-7. The lane passed
and the top failed two checks::

  FAIL  levels       0 of 1 items passed, 0 s
          fail sbt_lane: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  record       18 of 19 items passed, 0 s
          fail power_mw: 26.345, recorded as 166.46 (within 3.33)
  SIGNOFF FAIL sbt_rdo (not signed off): 28 passed; failed: levels, record

Every other check of the top passed with the recorded figures (setup
+27.8 ps, hold +15.3 ps). A top takes each lane's verdict and workload power
from the lane's own run, which had not ended when the top's run looked for it,
so the top counted its own cells alone (26.3 mW against 166.5 mW) and found
no verdict for the lane's GDS. The run was stopped during the A1 pair, which
would have failed the same way.

The fix is in the order of ``make signoff``: the lanes of A0 and A1 sign off
side by side first, with the own checks that need no sign-off output (A1
equivalence, XOR, floorplan, spares, SLVT share, reset and scan) on CPUs 8-11
beside them, then the tops of A0 and A1 side by side, and last flat timing and
the clock trees, which read the sign-off runs' extraction.

Second run, commit df1f17e
--------------------------

The layouts matched again. The lanes of A0 and A1 signed off side by side,
with the own checks on CPUs 8-11. Every own check passed (A1 equivalence, XOR,
floorplan, spares, SLVT share, reset and scan), but the A1 lane's run failed
on its RTL checks::

  ERROR design       4 of 5 items passed, 0 s
          error run: signoff itself failed (FileNotFoundError(2, 'No such file or directory')); see .../design.traceback
  SIGNOFF FAIL sbt_lane_a1 (not signed off): 22 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, record

The traceback names ``build/a1/tree/rtl/common/sbt_pkg.sv``. The A1
equivalence step beside it asks make for ``a1``, which extracted the patched
tree again: it removed the tree and wrote it anew while the sign-off run read
the A1 sources from it. Its layout checks passed with the recorded figures
(setup +9.4 ps, hold +10.3 ps). The run was stopped before the tops.

The patched tree is now made in a folder beside the old one and replaces it
only when its content differs, so a second request for it within one run
leaves the tree that the sign-off runs read in place.

Third run, commit 9664fad
-------------------------

The layouts matched again. Both lanes gave ``SIGNOFF PASS``, and every own
check beside them passed::

  SIGNOFF PASS sbt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sbt_lane_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The tops of A0 and A1 then signed off side by side, and flat timing and the
clock trees passed on the sign-off runs' extraction. The run took about two
and a half hours on CPUs 0-11 and ended::

  SIGNOFF PASS sbt_rdo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sbt_rdo_a1: 31 passed; not applicable: antenna, rebuilt, faults
  PASS flat_timing: 0 of 28 items failed
  PASS clock_report: 0 of 8 items failed
  signoff: 13 passed, 0 failed

===================  ============  ==========  ============  ==========
figure               lane A0       lane A1     top A0        top A1
===================  ============  ==========  ============  ==========
setup at SS          +9.8 ps       +9.4 ps     +27.8 ps      +19.7 ps
hold at FF           +10.2 ps      +10.3 ps    +15.3 ps      +15.3 ps
static IR drop       0.44%         0.44%       0.78%         0.78%
workload power       35.0 mW       35.0 mW     166.5 mW      166.1 mW
die area             14,911 um2    14,911 um2  79,801 um2    79,801 um2
DRC markers judged   0             0           0             0
===================  ============  ==========  ============  ==========

These equal the figures in ``runs/signoff.csv``, so the sign-off command's
record check passed at each level without a new record. Flat timing gave
setup +27.8 ps at SS and hold +13.0 ps at FF, with every lane pin within its
share (least budget slack 28.0 ps at ``u_lane0/cost_valid``, held to 80%). The
A1 equivalence passed in both steps at both levels, and the XOR found all 17
layers below M1 identical at both levels.

Not run
-------

The third run was not repeated under ``signoff run --release``; the release
runs of the previous layouts are ``lane_rel``, ``top_rel``, ``lane_a1_rel``
and ``top_a1_rel``, on layouts with the same figures.

Release 1.1, commit 05fe412
---------------------------

One ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
05fe412, with ``build`` linked to a new empty folder, rebuilt both levels of
both revisions in 13 minutes and ended after 2 hours 33 minutes with
``signoff: 13 passed, 0 failed``. Its layouts are byte for byte those of the
working build (top A0 and A1 DEF, lane GDS), and the lanes' equal those of
release 1.0. Every sign-off run applied the release bars::

  SIGNOFF PASS sbt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sbt_lane_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sbt_rdo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sbt_rdo_a1: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared each run's figures with ``runs/signoff.csv`` and
passed (top die 74,445 um2, setup +23.1 and +21.9 ps, hold +15.5 ps, 166.44
and 166.11 mW). The own checks passed with the figures of the working build:
A1 equivalence, XOR (17 layers below M1 identical at both levels, and the
moved-cell case failing as it must), floorplan, spares (3.55% lane, 3.71%
top), SLVT share (10.5%, 7.5%), reset, scan, flat timing (setup +23.1 ps,
least lane budget slack 24.3 ps at ``u_lane3/bc_data[30]``) and the clock
trees (top skew 43.1 ps at SS).

Release 1.2, first run, commit 9a1f592
--------------------------------------

One ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
9a1f592, with an empty build folder, rebuilt both levels of both revisions in
17 minutes. The lane's layouts and views were byte for byte those of the
working build, which ``lane_s12`` had signed off, but the top's were not:
its databases equalled the working build's up to the power grid and differed
from global placement on, and the routed top had 25,848 cells where
``top_s12`` had 27,343. The run was stopped while the lanes signed off,
because the top's record check would have failed on its cell area (3,356.5
against 3,485.9 um2, more than 2%).

Both global placements read the same stamp, and their logs part at the first
timing-driven repair, which added 158.27 um2 of buffers in the working build
and 158.06 um2 in the clean build.

The working build's top had been placed while the lanes' views were those of
the first gated lane (g1 in ``runs/power.rst``). When the lanes were rebuilt,
their LEF came out unchanged, so the top's floorplan reran into a database
equal to the old one, and global placement and detailed placement, whose
stamps held neither the constraints nor the lanes' timing views, stayed. The
stages from placement on now take the constraints and the blocks' views as
inputs of their stamps, and a clean build of the next commit gave the same
top as this run.

The same comparison showed that the lane of release 1.2 was one row pair
taller than release 1.1's (86.83 x 172.26 um), which the documents had not
said. Release 1.2 holds the outline of release 1.1 again
(``runs/lane_outline.rst``), so both levels were rebuilt and signed off anew
before the release run was repeated.

Release 1.2, commit 61361af
---------------------------

One ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
61361af, with ``build`` linked to a new empty folder, rebuilt both levels of
both revisions in 9 minutes and ended after 79 minutes with ``signoff: 13
passed, 0 failed``. Its layouts and the lane's views are byte for byte those
of the working build that ``lane_s13`` and ``top_s14`` signed off (lane and
top DEF of both revisions, lane GDS and slow view). Every sign-off run
applied the release bars::

  SIGNOFF PASS sbt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sbt_lane_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sbt_rdo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sbt_rdo_a1: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared each run's figures with ``runs/signoff.csv`` and
passed (lane setup +7.3 and +4.2 ps, top +29.9 and +29.1 ps, hold +12.4 and
+15.0 ps, 13.99 and 64.20 mW, top die 74,445 um2). The power goals of both
revisions passed. The own checks passed with the figures of the working
build: A1 equivalence, XOR (17 layers below M1 identical at both levels, and
the moved-cell case failing as it must), floorplan, spares (3.55% lane, 3.56%
top), SLVT share (10.4%, 8.2%), reset, scan, flat timing (setup +19.7 ps,
hold +12.4 ps, least lane budget slack 11.5 ps at ``u_lane3/bc_data[101]``)
and the clock trees (top port spread 39.8 ps against 44.4 ps).

Release 1.2.1, commit 3af1513
-----------------------------

One ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of commit
3af1513, with ``build`` linked to a new empty folder, rebuilt both levels of
both revisions in 8 minutes and ended after 88 minutes with
``signoff: 13 passed, 0 failed``. Its layouts and the lane's views are byte for byte
those of the working build that ``lane_s14`` and ``top_s15`` signed off (lane
and top DEF and GDS, A1 lane GDS and A1 top DEF, lane LEF and fast view).
Every sign-off run applied the release bars::

  SIGNOFF PASS sbt_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sbt_lane_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS sbt_rdo: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS sbt_rdo_a1: 31 passed; not applicable: antenna, rebuilt, faults

The record check compared each run's figures with ``runs/signoff.csv`` and
passed (lane setup +10.2 and +10.0 ps, top +21.0 and +17.4 ps, hold +15.0,
+14.3 and +16.1 ps, 14.04 and 64.30 mW, top die 74,445 um2). The power goals
of both revisions passed. The own checks passed with the figures of the
working build: A1 equivalence, XOR (17 layers below M1 identical at both
levels, and the moved-cell case failing as it must), floorplan, spares (3.54%
lane, 3.58% top), SLVT share (12.0%, 11.6%), reset, scan, flat timing (setup
+27.0 ps, hold +15.0 ps, least lane budget slack 4.5 ps at
``u_lane3/bc_data[128]``) and the clock trees (top port spread 35.2 ps against
44.4 ps).

``make handoff`` then built both revisions of both levels in that clone (LEF
399.6 x 186.3 um at the top, 86.832 x 171.72 um a lane).
