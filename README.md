# Paysandu-SBT

Paysandu-SBT is the sub-block transform (SBT) rate-distortion evaluation block
of a VVC inter encoder, built in ASAP7 at 1.125 GHz. The top level `sbt_rdo`
parses a 256-bit stream of CU and configuration packets, forms the residual of
each luma CU up to 32x32, and broadcasts it to four identical hardened lanes
`sbt_lane`. Each lane transforms the kept region of an SBT candidate with
DST-VII and DCT-VIII kernels, quantizes it with a four-state dependent
quantization trellis and returns a cost. The top compares the costs with the
full-block cost, sends a 64-bit result record and streams the levels and the
reconstructed residual of the winner. The design holds 24 SRAMs (five in each
lane and four at the top).

<img src="doc/sbt_lane.png" width="180" alt="routed sbt_lane: residual SRAMs stacked at the west edge, transpose SRAMs east of them, level store near the south pins">

The picture is the routed lane (`make sbt_lane-picture`), north up: `u_res0`
and `u_res1` stacked at the west edge, `u_trp0` and `u_trp1` east of them,
`u_lvl` near the south-edge pins. [doc/sbt_rdo.png](doc/sbt_rdo.png) shows the
top with its four lanes.

## Targets and results

The RTL is frozen at commit 2307e40. The lane figures come from the whole
sign-off run `lane_full_3` on the layout of commit 6e6a878 and the top
figures from `top_full_5` on the layout of commit 3bdd323 (`make final`),
unless a row says otherwise. The records of those runs are in
[runs/lane_route.rst](runs/lane_route.rst) and
[runs/top_route.rst](runs/top_route.rst), and their figures in
[runs/signoff.csv](runs/signoff.csv). Both levels together hold 118,056 cells.

| target | required | lane (`sbt_lane`) | top (`sbt_rdo`) |
|---|---|---|---|
| core clock, setup at SS, 0.63 V, 100 C | 888.8 ps | +34.4 ps | +9.5 ps |
| hold at FF, and at SS and TT | no negative slack | +12.6 ps | +15.1 ps |
| scan shift, 100 MHz | no negative slack, chains whole | setup +3.73 ns; 8 chains of 586 pass the shift simulation | setup +5.49 ns; 36 chains pass |
| uncertainty | 25 ps setup, 8 ps hold | in every SDC; sign-off `sdc` passes | the same |
| port budgets | 400, 355 and 445 ps | 60% of the period outside (project's own) | in the SDC; `sdc` passes |
| lanes in a row, channels | at most 10 um, no cells | | 5.18 um, no cells |
| lane aspect and die | about 2:1 | 86.40 x 172.26 um (1.99), 14,883 um2 | 422.93 x 188.46 um, 79,705 um2 |
| utilization, spares included | 56% in each lane | 57.0% at placement, 58.9% routed | |
| layers | lanes M1-M5, top M1-M7 | routing check passes with top layer M5 | routing check passes with top layer M7 |
| SLVT share | at most 28% | 6.6% | 21.2% |
| static IR drop | 2% per rail, 1% at each level | 0.44% | 0.88% VDD, 0.83% VSS |
| macro power | 1.0, 0.7 and 0.4 mW | set in the limits | set in the limits |
| spares | 3% of cell area, 15 um reach in a lane | 3.58%, farthest site 8.3 um | **2.89%** on the final layout (open) |
| clock tree | skew and port spread within the sign-off's ASAP7 limits | skew 23.6 ps, latency 265 ps, slew 34.6 ps | skew 51.8 ps, latency 425 ps, slew 24.7 ps |
| DRC, LVS, routing | no marker | 0 DRC, 0 router violations, LVS passes | 0 DRC, 0 router violations, LVS passes |
| cells | about 26,000 a lane, 14,000 at the top | 25,831 after synthesis | 14,778 after synthesis |
| multipliers per engine | 8 planned, 4 to 12 accepted | 4, nearest the cell estimate | |
| 16x16 CU, all candidates | 640 cycles scaled to 8 multipliers | 1196 cycles at 4, 598 scaled | |
| record after the last cost | within 6 cycles | | assertion in `decide`, no failure in any run |
| power on the workload | | 34.9 mW | 166.1 mW, lanes included |
| verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |

## State

Both levels give `SIGNOFF PASS` from the sign-off command (`lane_full_3`,
`top_full_5`). Closed besides: the specification, the reference model and its
cases, the RTL of both levels (frozen), the testbench (ten runs, coverage
99.5% of lines and 98.6% of branches, mutants 97% and 95% caught at the top),
the constraints of both modes, the flow from synthesis to GDS at both levels,
and the own checks that pass: floorplan and scan targets, SLVT share, lane
spares, four-state reset, scan shift and clock trees.

The design is not yet signed off as a whole, because two of the project's own
checks fail. They are listed in [signoff/pending](signoff/pending):

- The top's spares are 2.89% of its final cell area, because the clock tree
  and repairs added cells after the spares were sized at 3.5% of the placed
  area.
- Flat timing across the hierarchy meets every path on the final layouts
  (setup +1.7 ps at SS, hold +12.6 ps at FF, with `top_full_4`, whose layout
  is the one that `top_full_5` signed, [runs/flat_timing.rst](runs/flat_timing.rst)),
  but the top uses more than 60% of the period on 154 lane pins, so the
  lane's 60% port budgets are refuted and are to be set again.

Revision A1 is not built. Two surviving mutants change only power (a read
enable and a clock-gate enable held on) and have no port-visible effect, so
no test catches them; they are listed in [tb/README.rst](tb/README.rst).

## Using the repository

The repository needs the machine's EDA tools, listed with their versions and
the step that each runs in [tools/README.rst](tools/README.rst), OpenROAD,
Python 3 with pytest, and the installed sign-off command `signoff`, which is
the project's sign-off. Only a `SIGNOFF PASS` from that command counts as
signed off. The limits are in `signoff/*.limits.toml` and the configurations
in `signoff/sbt_lane.toml` and `signoff/sbt_rdo.toml`.

The test command, which CI runs on every landing, is

    bash .ci/run

It installs what is missing and runs `make ci`: the model's tests and the
generated cases, the own checks' failing-input tests, the four-state reset
check, `signoff run --only lock,design,bench` on both levels with coverage
and mutants at the top, the lane's flow through global placement, the
equivalence proof of that netlist, `signoff run --early` on both levels, and
the floorplan, scan, spare and SLVT checks. It ends with a line
`ci: N passed, M failed`.

`make signoff` rebuilds both levels from the checkout to GDS, runs the
sign-off command on the lane and then on the top, and runs the own checks on
the final layouts (floorplan and scan targets, spares, SLVT share, four-state
reset and scan shift on the final netlists, flat timing across the hierarchy
and the clock trees). `make handoff` collects the GDS, LEF, Liberty, netlist,
SPEF and SDC of each level in `build/handoff`. The stages are `make synth`,
`floorplan`, `grid`, `gplace`, `place`, `cts`, `route` and `final` (both
levels, or one with a prefix such as `make sbt_lane-route`), and each reruns
only when the content of its inputs changes. `python3 tb/run_bench.py` runs
the testbench outside sign-off. Build results go to `build/`, which should be
a link to a folder outside the checkout.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, arithmetic, clocking, floorplan, layers, power and spares |
| [doc/interface.rst](doc/interface.rst) | ports, packets, records, level packets, shared resources, reset |
| [doc/constraints.rst](doc/constraints.rst) | port budgets, lane budgets, uncertainty and derates |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [tb/README.rst](tb/README.rst) | testbench runs and figures |
| [scripts/README.rst](scripts/README.rst) | own checks |
| [runs/](runs/) | table of runs and a record of each run that decided something |
