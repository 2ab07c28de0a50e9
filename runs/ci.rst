Checks of every landing
=======================

``.ci/run`` installs what the checks need beyond the EDA tools and runs
``make ci``, which goes through every step even after one fails and ends on
a line ``ci: N passed, M failed``:

==================  ============================================================
step                what it runs
==================  ============================================================
``ci-bench-lane``   ``signoff run signoff/sbt_lane.toml --only lock,design,bench``
``ci-bench-top``    the same for ``sbt_rdo``
``ci-flow``         the lane from synthesis through global placement, with its
                    stops on constraints, macros and supplies
``ci-equivalence``  the netlist of the lane's global placement against its RTL
``ci-early-lane``   ``signoff run --early`` on the lane's global placement
``ci-early-top``    ``signoff run --early`` on the top's synthesized netlist
``ci-floorplan``    the floorplan and scan targets on the lane's placement
``ci-spares``       spare area and reach on the lane's placement
``ci-vt``           the SLVT share of the placed lane and of the top's netlist
==================  ============================================================

Each ``signoff run`` writes to a folder of its own under ``build/ci``. A run
from a copy of the working tree, with an empty ``HOME`` and no build folder,
took 3 minutes 53 seconds on 8 pinned threads. The seven flow steps passed,
and the two bench steps failed, on runs that the design configuration names
and the testbench does not define yet (``BENCH FAIL: unknown test full_rate``).

The top is placed outside CI, because it needs the lane placed first. The
scan shift check (``scripts/scan_check.py``) is not a CI step either. It was
run by hand on both placed levels and passed every chain.
