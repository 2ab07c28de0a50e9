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
lane and four at the top). Release 1.2 gates every memory clock pin by its
own port's enable, which cuts the workload power from 166.4 mW to about
64 mW, an estimate on the abstract memory models ([runs/power.rst](runs/power.rst)).
Release 1.2.1 repairs the lane's transform engine: the 32-point DST-VII row
is now that of H.266, and the second transform pass never reads a transpose
memory word in the cycle that writes it
([runs/transform_repair.rst](runs/transform_repair.rst)).

<img src="doc/sbt_rdo.png" width="600" alt="routed sbt_rdo: CU buffers in the west column, four lanes in a row on the spine, output memories in the east column">

The picture is the routed top of release 1.2.1 (`make sbt_rdo-picture`), north
up: `u_cub0` and `u_cub1` in the west column, the four lanes in a row over the
spine that holds `dispatch` and `decide`, and `u_ofifo0` and `u_ofifo1` at the
foot of the east column. [doc/sbt_lane.png](doc/sbt_lane.png) shows a lane.

## Targets and results

Revision A0 is the RTL frozen at commit 2307e40, with lane assertions added
after freeze (review finding K3), for release 1.2 a clock gate on every
memory clock pin inside the memory wrappers, and for release 1.2.1 the
repaired 32-point DST-VII row and pass-1 write order of the lane's transform
engine (commit dec3a65). Revision A1 adds the two metal-only changes of
`eco/`. The figures below come from `lane_s14`, `lane_a1_s14`, `top_s15` and
`top_a1_s15` (`signoff run --record` on the layouts built from commit
badb3ef, the A1 runs with the A1 bench of c781de6), recorded in [runs/signoff.csv](runs/signoff.csv),
and from the own checks on those layouts. The release run is described under
State. Power figures rest on the abstract memory models and are estimates
([runs/power.rst](runs/power.rst)).

| target | required | lane A0 (`lane_s14`) | top A0 (`top_s15`) |
|---|---|---|---|
| core clock, setup at SS, 0.63 V, 100 C | 888.8 ps | +10.2 ps | +21.0 ps |
| hold at FF, and at SS and TT | no negative slack | +15.0 ps | +16.1 ps |
| scan shift, 100 MHz | no negative slack, chains whole | setup +3.73 ns; 8 chains pass the shift simulation | setup +4.96 ns; 36 chains pass the shift simulation |
| uncertainty | 25 ps setup, 8 ps hold | in every SDC; `sdc` passes | the same |
| port budgets | 400, 355 and 445 ps at the top | per interface, 60% to 80% of the period outside ([doc/constraints.rst](doc/constraints.rst)) | in the SDC; `sdc` passes |
| lanes in a row, channels | at most 10 um, no cells | | 0.864 um, no cells |
| outline | lane at most 15,100 um2, top at most 80,800 um2; release 1.1: top at most 75,000 um2 | 86.83 x 171.72 um, 14,911 um2 | 399.60 x 186.30 um, 74,445 um2 |
| utilization, spares included | 56% in each lane | 57.3% at placement, 59.2% routed | |
| layers | lanes M1-M5, top M1-M7 | routing check passes, top layer M5 | routing check passes, top layer M7 |
| SLVT share | at most 28% | 12.0% | 11.6% |
| static IR drop | 2% per rail, 1% at each level | 0.32% (VSS) | 0.32% (VDD) |
| spares | 3% of cell area, 15 um reach in a lane | 3.54% of 4,529.2 um2 | 3.58% of 3,385.6 um2 |
| clock tree | sign-off's ASAP7 limits | skew 17.6 ps, mean insertion 226 ps at SS, slew 32.1 ps | skew 58.2 ps over the top's and the lanes' flip-flops (26.7 ps over the top's), mean insertion 373 ps at SS, slew 37.4 ps |
| DRC, LVS, routing | no marker | 0 DRC, 0 router violations, LVS passes | 0 DRC, 0 router violations, LVS passes |
| cells | about 26,000 a lane, 14,000 at the top | 26,291 after synthesis | 15,095 after synthesis |
| multipliers per engine | 8 planned, 4 to 12 accepted | 4, nearest the cell estimate | |
| 16x16 CU, all candidates | 640 cycles scaled to 8 multipliers | 1196 cycles at 4, 598 scaled; **692 measured at 8** (`make bench-8`, open) | |
| power on the workload (release 1.2 goals) | lane at most 16 mW, block at most 80 mW | 14.04 mW (12.9, 14.0, 16.2 at SS, TT, FF) | 64.30 mW, lanes included (59.1, 64.3, 74.1) |
| flat timing across the levels | every path met, every lane pin within its share | on the sign-off runs' netlists and extraction (`make own-flat`): setup +27.0 ps at SS, hold +15.0 ps at FF, every lane pin within its share; the least budget slack is 4.5 ps at `u_lane3/bc_data[128]` (72%), and the most use of a share 79.4% at `u_lane0/out_data[70]` against 80%; the top's port spread is 35.2 ps against 44.4 ps | |
| verdict | SIGNOFF PASS | **SIGNOFF PASS** (`lane_s14`) | **SIGNOFF PASS** (`top_s15`) |

Revision A1, on the same layouts with spares rewired:

| target | required | lane A1 (`lane_a1_s14`) | top A1 (`top_a1_s15`) |
|---|---|---|---|
| cells added, removed, moved, resized | none | 0, 0, 0, 0; 56 nets rerouted | 0, 0, 0, 0; 40 nets rerouted |
| placement, base layers, clock tree, ports | frozen | 0 changes each (`frozen`) | 0 changes each (`frozen`) |
| XOR against A0 below M1 | no difference | identical on all 17 layers; M2-M5 and V1-V4 changed | identical on all 17 layers; M2-M7 and V1-V6 changed |
| setup at SS, hold at FF | no negative slack | +10.0 ps, +14.3 ps | +17.4 ps, +16.1 ps |
| slack into the A1 registers at SS | 100 ps for the lane's change | lambda register: 335.6 ps in A0, 322.4 ps in A1 (flow) | record bit 63: repair keeps 60 ps for the A1 gates |
| equivalence | A1 netlist equal to the patched RTL | proved in two steps, through the synthesized patched RTL (`make a1-equivalence`), and by sign-off `equiv` | the same |
| power on the workload | goals as A0 | 13.84 mW | 63.44 mW |
| verdict | SIGNOFF PASS | **SIGNOFF PASS** (`lane_a1_s14`) | **SIGNOFF PASS** (`top_a1_s15`) |

## State

This is release 1.2.1 of Paysandu-SBT, revisions A0 and A1: release 1.2 with
the lane's transform engine repaired. The 32-point DST-VII row now holds
H.266's magnitudes (46 and 87 in place of 45 and 88 at indices 11 and 28), so
every region with a 32-sample side is transformed and reconstructed as H.266
does, and pass 1 writes each group from its highest output down, so that pass
2 never reads a transpose memory word in the cycle that writes it, at four or
eight multipliers. The start rule of pass 2 is unchanged, so the cycle counts
are too (1196 at four multipliers, 692 at eight). Both levels were laid out
again from synthesis in the outlines of release 1.1. All four configurations
give `SIGNOFF PASS` with the power goals (`lane_s14`, `lane_a1_s14`,
`top_s15`, `top_a1_s15`), and every own check passes on the same layouts.
One `make signoff SIGNOFF_FLAGS=--release` from a fresh clone of commit
3af1513 with an empty build folder rebuilt both revisions and ended
`signoff: 13 passed, 0 failed` after 88 minutes, with `SIGNOFF PASS` at all
four configurations under the release bars, the record check passing and
layouts byte-identical to the working build
([runs/release_run.rst](runs/release_run.rst)). `make handoff` then built
both revisions in that clone (LEF 399.6 x 186.3 um at the top, 86.832 x
171.72 um a lane). Release 1.2 rebuilds from commit
3f4185c (its release run was from 61361af), release 1.1 from c0c3c82 (release run at 05fe412), and
release 1.0 from 9664fad.

| figure | release 1.2 | release 1.2.1 |
|---|---|---|
| lane setup at SS, hold at FF (A0; A1) | +7.3, +12.4 ps; +4.2, +12.5 ps | +10.2, +15.0 ps; +10.0, +14.3 ps |
| top setup at SS, hold at FF (A0; A1) | +29.9, +15.0 ps; +29.1, +15.0 ps | +21.0, +16.1 ps; +17.4, +16.1 ps |
| flat timing: setup, hold; least lane budget slack; top port spread | +19.7, +12.4 ps; 11.5 ps; 39.8 ps | +27.0, +15.0 ps; 4.5 ps; 35.2 ps |
| power on the workload, lane and block | 13.99, 64.20 mW | 14.04, 64.30 mW |
| cells and cell area, lane | 32,222, 4,513 um2 | 32,277, 4,529 um2 |
| cells and cell area, top | 26,453, 3,404 um2 | 26,377, 3,386 um2 |
| SLVT share, lane and top | 10.4%, 8.2% | 12.0%, 11.6% |

The work of release 1.2.1, recorded in
[runs/transform_repair.rst](runs/transform_repair.rst) and
[runs/eight_multipliers.rst](runs/eight_multipliers.rst):

- The cases `side32` and `side4` and their bench runs: the first compares
  level packets of regions with a 32-sample side with the corrected model, the
  second is played at eight multipliers with the assertions on in `make ci`.
  `make bench-old-engine` shows each failing on a copy of the lane with its
  old line, and the bench script now fails a run on any error line of its
  log, which let a failed assertion pass before.
- The lane's route stage gives input paths that the routed repair left under
  20 ps of setup slack faster threshold flavours, keeping the register's hold
  margin. Sign-off reads the lane's mean clock arrival, from which the input
  budgets count, about 8 ps later than the flow, and the first layout missed
  setup by 4.5 ps on 56 broadcast inputs.
- The A1 bench plays `side32` and `side4` within its `a1_cases` run, because
  the sign-off command takes at most twelve bench runs.
- The interface document and the specification state the sender's hold rule,
  the records that can wait, the record order, the first beat after reset,
  the sign of a level of 0, how `cu16_cycles` is counted, and that the levels
  are not an H.266 decoder's input at the CU's QP.

Release 1.2 gated every memory clock pin by its port's own enable (the
specification's Clocking section), in the outlines of release 1.1. The
workload power fell from 166.4 mW to 64.2 mW for the block and from 35.0 mW
to 14.0 mW a lane, against goals of 80 mW and 16 mW that the sign-off
configurations of both revisions hold. These are estimates on the abstract
memory models, whose Liberty charges a full access's clock energy on every
edge, so the saving in silicon is smaller.

An earlier set of release 1.2 figures (`lane_s12`, `top_s12`, 65.25 mW) came
from a lane one row pair taller than release 1.1's and from a top that a
clean build did not give, and is replaced
([runs/release_run.rst](runs/release_run.rst), [runs/lane_outline.rst](runs/lane_outline.rst)).

| figure | release 1.1 | release 1.2 |
|---|---|---|
| power on the workload, block | 166.44 mW | 64.20 mW |
| lane: total, internal, switching, leakage | 35.03, 29.49, 2.25, 0.69 mW | 13.99, 8.54, 2.17, 0.69 mW |
| lane: clock tree, sequential, combinational, memories | 2.21, 4.02, 1.31, 27.49 mW | 1.87, 3.99, 1.37, 6.76 mW |
| top's own cells and memories | 26.33 mW | 8.24 mW |
| lane setup at SS, hold at FF (A0; A1) | +9.8, +10.2 ps; +9.4, +10.3 ps | +7.3, +12.4 ps; +4.2, +12.5 ps |
| top setup at SS, hold at FF (A0; A1) | +23.1, +15.5 ps; +21.9, +15.5 ps | +29.9, +15.0 ps; +29.1, +15.0 ps |
| static drop, lane and top | 0.44%, 0.87% | 0.10%, 0.32% |
| cells and cell area, lane | 32,084, 4,518 um2 | 32,222, 4,513 um2 |
| cells and cell area, top | 24,160, 3,260 um2 | 26,453, 3,404 um2 |
| clock skew and mean insertion at SS, lane and top | 19.2, 227 ps; 43.1, 404 ps | 26.7, 242 ps; 46.9, 384 ps |

The work of release 1.2, recorded in [runs/power.rst](runs/power.rst):

- Each memory wrapper gates each clock pin by its port's enable, which also
  stays on the memory pin, and asserts that every gated edge carries an
  access. The bench's records, level packets and `cu16_cycles` (1196) are
  unchanged. A gate held open changes only power and survives the sign-off
  command's mutant run, as [tb/README.rst](tb/README.rst) lists with the
  assertion that catches it.
- The clock-tree stage takes the gates' clock inputs off the net while the
  tree is built, hangs each gate one tree level above its nearest leaf
  buffer's input and gives each memory pin a clock buffer of its own. Hung
  at the leaf's input, the memory pins came 40 ps late, set the lane view's
  insertion delay and left the top's registers 82 ps later than in release
  1.1, so flat timing failed.
- The top's repair holds each lane input to its share of the period, which
  the lanes' views do not show the top ([doc/constraints.rst](doc/constraints.rst)).
- Broadcast registers in the middle of the spine gained 52 ps at lane 3's
  pins at placement but overflowed global routing, and were dropped.
- The lane keeps the outline of release 1.1, which the gates' cell area had
  raised by one row pair, and its tree takes a skew limit of 40 ps, since at
  25 ps the tree builder balanced the held outline with three more levels
  ([runs/lane_outline.rst](runs/lane_outline.rst)).
- The top's tree takes a skew limit of 66 ps. At 25 ps it clocked the lanes
  up to 49 ps before the top's flip-flops, and flat timing failed a lane
  input budget by 18.7 ps and the port spread by 15.9 ps
  ([runs/top_tree.rst](runs/top_tree.rst)).
- Every stage from placement on reruns when the constraints or the lanes'
  timing views change; a clean build had given another top than the working
  build ([runs/release_run.rst](runs/release_run.rst)).

The area recovery of release 1.1, with a record of each floorplan tried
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
- Margins are thin: the lane meets setup by 10.2 ps at SS (10.0 ps in A1)
  on its broadcast inputs, and in flat timing the least lane budget keeps
  4.5 ps (`u_lane3/bc_data[128]`) and the top's port spread 9.2 ps.
- The power figures per corner rest on typical-only memory views, and every
  power figure on the abstract memory models.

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
and mutants at the top, the bench's `cases` runs at eight multipliers in the
four-state simulator (`make bench-8-cases`), the check that the cases side32
and side4 fail on copies of the lane with the earlier 32-point row and pop
order (`make bench-old-engine`, [tb/README.rst](tb/README.rst)), the lane's flow through global placement, the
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
