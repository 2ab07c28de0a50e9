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

<img src="doc/sbt_rdo.png" width="600" alt="routed sbt_rdo: CU buffers in the west column, four lanes in a row on the spine, output memories in the east column">

The picture is the routed top of release 1.1 (`make sbt_rdo-picture`), north
up: `u_cub0` and `u_cub1` in the west column, the four lanes in a row over the
spine that holds `dispatch` and `decide`, and `u_ofifo0` and `u_ofifo1` at the
foot of the east column. [doc/sbt_lane.png](doc/sbt_lane.png) shows a lane.

## Targets and results

Revision A0 is the RTL frozen at commit 2307e40, with lane assertions added
after freeze (review finding K3), and revision A1 adds the two metal-only
changes of `eco/`. Release 1.1 keeps the lanes of release 1.0 exactly (their
databases and views rebuild byte-identical) and places them in a smaller top
([runs/top_area.rst](runs/top_area.rst)). The lane figures come from
`lane_s3` and `lane_a1_s2`, which the lanes' runs of this session repeated
with equal figures, and the top figures from `top_r11` and `top_a1_r11`:
`signoff run --record` on the layouts of commit aeb0cdf, recorded in
[runs/signoff.csv](runs/signoff.csv). The whole release run from a clean
checkout of commit 05fe412 rebuilt the same layouts and gave the same figures.
The records are in [runs/](runs/).

| target | required | lane A0 (`lane_s3`) | top A0 (`top_r11`) |
|---|---|---|---|
| core clock, setup at SS, 0.63 V, 100 C | 888.8 ps | +9.8 ps | +23.1 ps |
| hold at FF, and at SS and TT | no negative slack | +10.2 ps | +15.5 ps |
| scan shift, 100 MHz | no negative slack, chains whole | setup +3.75 ns; 8 chains pass the shift simulation | setup +5.12 ns; 36 chains pass the shift simulation |
| uncertainty | 25 ps setup, 8 ps hold | in every SDC; `sdc` passes | the same |
| port budgets | 400, 355 and 445 ps at the top | per interface, 60% to 80% of the period outside ([doc/constraints.rst](doc/constraints.rst)) | in the SDC; `sdc` passes |
| lanes in a row, channels | at most 10 um, no cells | | 0.864 um, no cells |
| outline | lane at most 15,100 um2, top at most 80,800 um2; release 1.1: top at most 75,000 um2 | 86.83 x 171.72 um, 14,911 um2 | 399.60 x 186.30 um, 74,445 um2 |
| utilization, spares included | 56% in each lane | 57.1% at placement, 59.2% routed | |
| layers | lanes M1-M5, top M1-M7 | routing check passes, top layer M5 | routing check passes, top layer M7 |
| SLVT share | at most 28% | 10.5% | 7.5% |
| static IR drop | 2% per rail, 1% at each level | 0.44% VDD, 0.40% VSS | 0.86% VDD, 0.87% VSS |
| spares | 3% of cell area, 15 um reach in a lane | 3.55% of 4,517.9 um2 | 3.71% of 3,260.0 um2 |
| clock tree | sign-off's ASAP7 limits | skew 19.2 ps, latency 227 ps, slew 32.4 ps | skew 43.1 ps, latency 404 ps, slew 26.1 ps |
| DRC, LVS, routing | no marker | 0 DRC, 0 router violations, LVS passes | 0 DRC, 0 router violations, LVS passes |
| cells | about 26,000 a lane, 14,000 at the top | 26,177 after synthesis | 14,962 after synthesis; 119,624 at both levels |
| multipliers per engine | 8 planned, 4 to 12 accepted | 4, nearest the cell estimate | |
| 16x16 CU, all candidates | 640 cycles scaled to 8 multipliers | 1196 cycles at 4, 598 scaled; **692 measured at 8** (`make bench-8`, open) | |
| power on the workload | | 35.0 mW | 166.4 mW, lanes included |
| flat timing across the levels | every path met, every lane pin within its share | on the sign-off runs' netlists and extraction (`make own-flat`): setup +23.1 ps at SS, hold +13.0 ps at FF, every lane pin within its share; the least budget slack is 24.3 ps at `u_lane3/bc_data[30]` (72%), and the most use of a share 75.5% at `u_lane3/cand_ready` against 80% | |
| verdict | SIGNOFF PASS | **SIGNOFF PASS** (`lane_s3`; `--release` in `release_1_1`) | **SIGNOFF PASS** (`top_r11`; `--release` in `release_1_1`) |

Revision A1, on the same layouts with spares rewired:

| target | required | lane A1 (`lane_a1_s2`) | top A1 (`top_a1_r11`) |
|---|---|---|---|
| cells added, removed, moved, resized | none | 0, 0, 0, 0; 57 nets rerouted | 0, 0, 0, 0; 40 nets rerouted |
| placement, base layers, clock tree, ports | frozen | 0 changes each (`frozen`) | 0 changes each (`frozen`) |
| XOR against A0 below M1 | no difference | identical on all 17 layers; M2-M5 and V1-V4 changed | identical on all 17 layers; M2-M7 and V1-V6 changed |
| setup at SS, hold at FF | no negative slack | +9.4 ps, +10.3 ps | +21.9 ps, +15.5 ps |
| slack into the A1 registers at SS | 100 ps for the lane's change | lambda register: 399.7 ps in A0, 328.1 ps in A1 | record bit 63: repair keeps 60 ps for the A1 gates; +86.9 ps in A1 (flow) |
| equivalence | A1 netlist equal to the patched RTL | proved in two steps, through the synthesized patched RTL (`make a1-equivalence`), and by sign-off `equiv` | the same |
| verdict | SIGNOFF PASS | **SIGNOFF PASS** (`lane_a1_s2`; `--release` in `release_1_1`) | **SIGNOFF PASS** (`top_a1_r11`; `--release` in `release_1_1`) |

## State

The build on main carries the memory clock gating of release 1.2. Its lanes
of both revisions give `SIGNOFF PASS` (`lane_s12`, `lane_a1_s12`, 14.2 mW a
lane on the workload), and the tops are not yet signed off. Release 1.1,
described below, is signed off and rebuilds from commit c0c3c82.

This is release 1.1 of Paysandu-SBT, revisions A0 and A1: the lanes of
release 1.0 in a top die of 74,445 um2, 6.7% smaller, with every target of
release 1.0 held. Both tops give `SIGNOFF PASS` (`top_r11`, `top_a1_r11`),
and on the same layouts every own check passed: the A1 equivalence, the XOR of
A1 against A0 (no difference below M1), floorplan and scan targets, spares,
SLVT share, the four-state reset check and the scan shift simulation, flat
timing with the lane budgets, and the clock trees. One
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of commit
05fe412, with an empty build folder, rebuilt both levels of both revisions to
the same layouts, gave `SIGNOFF PASS` under the release bars at all four
configurations with the recorded figures, and passed every own check
(`signoff: 13 passed, 0 failed`, `release_1_1` in
[runs/runs.csv](runs/runs.csv), [runs/release_run.rst](runs/release_run.rst)).
`make handoff` builds the views of both revisions (top LEF 399.6 x 186.3 um).
[signoff/pending](signoff/pending) holds one row of the project's own, the
workload at eight multipliers, which the design as built does not use (see
below). Release 1.0 still rebuilds from commit 9664fad (its documents are at
1c117e2).

| figure | release 1.0 | release 1.1 |
|---|---|---|
| top die | 424.66 x 187.92 um, 79,801 um2 | 399.60 x 186.30 um, 74,445 um2 |
| top's own area, share used by cells and memories | 20,158 um2, 33% | 14,802 um2, 45% |
| lane channels | 5.18 um | 0.864 um |
| top setup at SS, A0 and A1 | +27.8 ps, +19.7 ps | +23.1 ps, +21.9 ps |
| top hold at FF | +15.3 ps | +15.5 ps |
| static drop at the top, VDD and VSS | 0.78%, 0.75% | 0.86%, 0.87% |
| spares, SLVT share at the top | 3.41%, 21.4% | 3.71%, 7.5% |
| power on the workload | 166.5 mW | 166.4 mW |
| flat timing, setup at SS and hold at FF | +27.8 ps, +13.0 ps | +23.1 ps, +13.0 ps |

The area recovery, with a record of each floorplan tried
([runs/top_area.rst](runs/top_area.rst)):

- The outline is derived from the top's contents in the specification's
  floorplan section. The lanes set most of it, and of the top's own parts the
  routes beside the CU buffers' pins (a narrower west strip did not route) and
  the spine's horizontal routing set the rest. The strip that stood between
  `u_lane3` and the output memories for `decide` is gone, since `decide` is
  placed in the spine, and the lane channels are two halos of 0.432 um.
- The spine's spare repeaters stand at most 100 um apart on any outline, and
  the top's spare NAND2 and buffers are stronger, so that the unchanged A1
  script's routes meet the slew limit.
- Repair keeps 60 ps more in front of record bit 63 for the gates that A1
  puts there, and SLVT cells that keep 60 ps of slack after routing take LVT.

The closing work of release 1.0, with a record in [runs/](runs/) for each decision:

- The top's scan data ports carry a setup false path in the functional mode
  at both levels, proved by the functional-mode equivalence, and the delay
  buffers that offset the east lanes' clocks are gone
  ([runs/scan_ports.rst](runs/scan_ports.rst)).
- The lane's port budgets are set per interface (inputs 72% and 75%, outputs
  80%, reset 60% of the period outside the lane), and flat timing holds every
  lane pin to them ([runs/lane_budgets.rst](runs/lane_budgets.rst)). The
  lane copies are clocked at 372, 381, 400 and 397 ps at SS, a spread that
  the tree left, with no deliberate offset.
- The top's spares are sized from the expected final area.
- Both surviving mutants now fail lane assertions in the bench, but the
  sign-off command's mutant run reads the RTL without assertions, so they
  still survive there ([tb/README.rst](tb/README.rst)); both mutant bars pass
  (97% and 95% at the top).
- The top's grid gained M5 straps over the memories, one M7 pair at the east
  edge, and lane M6 straps centred on the lanes' pin middle
  ([runs/top_grid.rst](runs/top_grid.rst)).
- Revision A1 is built from the A0 databases by `make a1`: spares rewired in
  each lane (a 2:1 select in front of the lambda register) and at the top
  (the sticky flag), no cell added, removed, moved or resized, and each A1
  netlist proved equal to the patched RTL in two steps: the synthesized
  patched RTL against the RTL, then the A1 netlist against that netlist. The
  direct proof of the top's A1 netlist against the RTL gave no answer within
  its budget ([runs/a1_equivalence.rst](runs/a1_equivalence.rst)).

Open, in [signoff/pending](signoff/pending) or below:

- At eight multipliers the 16x16 CU takes 692 cycles (`make bench-8`), over
  the 640 of the plan; the design runs at four, where the locked goal's
  scaled figure is 598 ([runs/eight_multipliers.rst](runs/eight_multipliers.rst)).
- Margins are thin: the lane meets setup by 9.8 ps at SS, and the least lane
  budget slack in flat timing is 24.3 ps.

## Using the repository

The repository needs the machine's EDA tools, listed with their versions and
the step that each runs in [tools/README.rst](tools/README.rst), OpenROAD,
Python 3 with pytest, and the installed sign-off command `signoff`, which is
the project's sign-off. Only a `SIGNOFF PASS` from that command counts as
signed off. The limits are in `signoff/*.limits.toml` and the configurations
in `signoff/sbt_lane.toml`, `signoff/sbt_rdo.toml` and the A1 configurations `signoff/sbt_lane_a1.toml` and `signoff/sbt_rdo_a1.toml`.

The test command, which CI runs on every landing, is

    bash .ci/run

It installs what is missing and runs `make ci`: the model's tests and the
generated cases, the own checks' failing-input tests, the four-state reset
check, `signoff run --only lock,design,bench` on both levels with coverage
and mutants at the top, the lane's flow through global placement, the
equivalence proof of that netlist, `signoff run --early` on both levels, and
the floorplan, scan, spare and SLVT checks. It ends with a line
`ci: N passed, M failed`.

`make signoff` rebuilds both levels from the checkout to GDS, builds revision
A1 (`make a1`), runs the sign-off command on the lane and the top of each
revision, the lanes of both revisions first and then the tops, two at a time
on CPUs 0-3 and 4-7, proves A1 equal to the patched RTL, and runs the XOR of
A1 against A0 and the own checks on the final layouts (floorplan and scan
targets, spares, SLVT share, four-state reset and scan shift on the final
netlists, flat timing across the hierarchy and the clock trees). `make a1` applies the patches of `eco/` to a copy of the
tree and runs the metal-only change scripts on the routed A0 databases
([eco/README.rst](eco/README.rst)). `make handoff` collects the GDS, LEF,
Liberty of each corner, netlist, SPEF and SDC of each mode for both revisions
of both levels in `build/handoff`, and [doc/integration.rst](doc/integration.rst)
is the integration note. `make bench-8` runs the workload at eight
multipliers. The stages are `make synth`, `floorplan`, `grid`, `gplace`,
`place`, `cts`, `route` and `final` (both levels, or one with a prefix such as
`make sbt_lane-route`), and each reruns only when the content of its inputs
changes. `python3 tb/run_bench.py` runs the testbench outside sign-off. Build
results go to `build/`, which should be a link to a folder outside the
checkout. `make signoff SIGNOFF_FLAGS=--release` applies the release bars to
every sign-off run.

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
