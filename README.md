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

<img src="doc/sbt_lane.png" width="180" alt="placed sbt_lane: residual SRAMs stacked at the west edge, transpose SRAMs east of them, level store near the south pins">

The picture is the placed lane (`make sbt_lane-place`), north up: `u_res0`
and `u_res1` stacked at the west edge, `u_trp0` and `u_trp1` east of them,
`u_lvl` near the south-edge pins. [doc/sbt_rdo.png](doc/sbt_rdo.png) shows the
top with its four lanes.

## Targets and results

The figures come from commit bd910cd (RTL) with the flow of c16fe12 unless a row says otherwise.
"Placement" figures are at the slow corner with the constraints' 5% derates
and 25 ps setup uncertainty, on estimated wires and ideal clocks.

| target | required | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 888.8 ps | placement WNS +38.9 ps (lane), +21.9 ps (top) | runs/lane_placement.rst, runs/scan_pins.rst |
| hold at FF | no negative slack | not repaired yet (-11.1 ps lane, -5.4 ps top at placement, ideal clocks) | placement reports |
| scan shift | 100 MHz | chains pass the shift simulation (8 x 586 in the lane, 4 x 824 at the top); shift timing not run | scripts/scan_check.py |
| uncertainty | 25 ps setup, 8 ps hold | in every SDC; early sign-off passes | `make ci` |
| port budgets | 400, 355 and 445 ps | in the top's SDC; early sign-off passes | `make ci` |
| lanes in a row, channels | at most 10 um | 5.18 um, no cells | scripts/check_floorplan.py |
| lane aspect | about 2:1 | 86.40 x 172.26 um (1.99) | runs/lane_placement.rst |
| lane utilization, spares included | 56% | 56.8% at placement | scripts/check_floorplan.py |
| layers | lanes M1-M5, top M1-M7 | set in the flow; nothing routed yet | flow settings |
| SLVT share | at most 28% | 8.7% lane, 9.6% top | scripts/check_vt_share.py |
| static IR drop | 2% per rail (1% lane, 1% top) | not run | |
| spares | 3% of cell area, 15 um reach | lane 4.0%, farthest site 10.1 um; top 3.5% | scripts/check_spares.py |
| lane cells | about 26,000 | 25,826 after synthesis | runs/step_store.rst |
| top cells | about 14,000 | 14,777 after synthesis | runs/first_synthesis.rst |
| multipliers per engine | 8 planned, 4 to 12 | 4 (nearest 26,000 cells) | runs/first_synthesis.rst |
| 16x16 CU, all candidates | 640 cycles at 8 multipliers | 1196 at 4, 598 scaled | testbench workload run |
| record after last cost | within 6 cycles | assertion in `decide`, no failure in the bench | testbench |
| SRAMs | 24 | 24 | RTL |

## State

Closed at this commit: the specification and interface, the reference
model and its generated cases, the RTL of both levels, the testbench (ten
runs, all passing; coverage 99% of lines and 98% of branches, mutants above
both bars), the constraints of both modes, the flow through detailed
placement at both levels with setup met at placement, and the CI run.

Open: clock trees, routing, GDS, the lane's timing views from a routed
lane, every layout and timing item of a whole sign-off run, static IR drop and
power, flat timing across the hierarchy, clock skew and insertion delay, RTL
freeze, and revision A1. No level is signed off. Two surviving mutants
change only power (a read enable and a clock-gate enable held on) and have no
port-visible effect, so no test catches them; they are listed in
[tb/README.rst](tb/README.rst).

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

Other targets: `make synth`, `floorplan`, `grid`, `gplace`, `place` (both
levels, or one with a prefix such as `make sbt_lane-place`), `make abstract`
for the lane's views, and `python3 tb/run_bench.py` for the testbench outside
sign-off. Build results go to `build/`, which should be a link to a folder
outside the checkout.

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
