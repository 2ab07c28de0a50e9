SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk
include flow/a1.mk

LEVELS = sbt_lane sbt_rdo
comma := ,
STAGES = synth floorplan grid gplace place cts route final equivalence
LEVEL_MAKE = $(MAKE) --no-print-directory -f flow/stages.mk

# the levels share build folders and the thread budget, so their makes run one at a time
.NOTPARALLEL:

.PHONY: all $(STAGES) abstract picture
all: final abstract

$(STAGES): %: $(foreach level,$(LEVELS),$(level)-%)
abstract: sbt_lane-abstract
picture: $(foreach level,$(LEVELS),$(level)-picture)

# each level's stages run in a make of their own, with the level's settings
LEVEL_TARGETS = $(foreach level,$(LEVELS),$(foreach stage,$(STAGES) abstract picture,$(level)-$(stage)))
.PHONY: $(LEVEL_TARGETS)
$(LEVEL_TARGETS):
	+$(LEVEL_MAKE) LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

# the top places its lanes from the routed lane's views and GDS
$(addprefix sbt_rdo-,floorplan grid gplace place cts route final picture equivalence): sbt_lane-abstract

# revision A1: the patched tree of eco/, then the metal-only change on each
# routed A0 level, the lane first, whose A1 views the top places; A0_BUILD may
# name another folder of A0 layouts, which are then taken as they are
A1_MAKE = $(MAKE) --no-print-directory -f flow/eco.mk A1_TREE=$(A1_TREE)
.PHONY: a1 a1-equivalence a1-xor
a1: $(if $(A0_BUILD),,final abstract) a1-tree
	+$(A1_MAKE) LEVEL=sbt_lane a1
	+$(A1_MAKE) LEVEL=sbt_rdo a1
a1-equivalence: a1
	+$(A1_MAKE) LEVEL=sbt_lane equivalence
	+$(A1_MAKE) LEVEL=sbt_rdo equivalence
a1-xor: a1
	+$(A1_MAKE) LEVEL=sbt_lane xor xor-fault
	+$(A1_MAKE) LEVEL=sbt_rdo xor

# checks of every landing
CI = build/ci
CI_STEPS = ci-tests ci-reset ci-bench-lane ci-bench-top ci-bench-8 ci-old-engine ci-flow ci-equivalence ci-early-lane ci-early-top ci-floorplan ci-spares ci-vt ci-scan-lane
.PHONY: ci $(CI_STEPS)
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench-lane:
	signoff run signoff/sbt_lane.toml --only lock,design,bench --out $(CI)/sbt_lane_bench
ci-bench-top:
	signoff run signoff/sbt_rdo.toml --only lock,design,bench,coverage,mutants --out $(CI)/sbt_rdo_bench
ci-flow: sbt_lane-gplace
ci-equivalence: sbt_lane-equivalence
ci-early-lane: sbt_lane-gplace
	signoff run signoff/sbt_lane.toml --early build/sbt_lane/3_1_gplace.def --out $(CI)/sbt_lane_early
ci-early-top: sbt_rdo-synth
	signoff run signoff/sbt_rdo.toml --early build/sbt_rdo/1_synth.v --out $(CI)/sbt_rdo_early
ci-floorplan: sbt_lane-gplace
	python3 scripts/check_floorplan.py --level lane --def build/sbt_lane/3_1_gplace.def --settings flow/sbt_lane.mk
ci-spares: sbt_lane-gplace
	python3 scripts/check_spares.py --level lane --def build/sbt_lane/3_1_gplace.def
ci-vt: sbt_lane-gplace sbt_rdo-synth
	python3 scripts/check_vt_share.py build/sbt_lane/3_1_gplace.def
	python3 scripts/check_vt_share.py build/sbt_rdo/1_synth.v

# model, generated cases and the own checks' failing inputs
ci-tests:
	python3 model/gen_cases.py --check
	rm -rf $(CI)/cases && mkdir -p $(CI)/cases
	python3 tests/gen_layout_cases.py $(CI)/cases/layout
	diff -r $(CI)/cases/layout tests/cases/layout
	python3 tests/gen_sim_check_cases.py $(CI)/cases/sim_checks
	diff -r $(CI)/cases/sim_checks tests/cases/sim_checks
	python3 tests/gen_timing_cases.py $(CI)/cases/timing
	diff -r $(CI)/cases/timing tests/cases/timing
	python3 -m pytest -q -p no:cacheprovider model tests

ci-reset:
	python3 scripts/reset_check.py --level sbt_lane --simulator '$(SIMULATE)'
	python3 scripts/reset_check.py --level sbt_rdo --simulator '$(SIMULATE)'

ci-scan-lane: sbt_lane-gplace
	python3 scripts/scan_check.py --level sbt_lane --netlist build/sbt_lane/3_1_gplace.v --simulator '$(SIMULATE)'

# every level from a clean checkout to GDS, then the sign-off command at each
# level and the own checks on the final layouts; every step runs, and the
# last line counts what failed. A top's run takes its lanes' power and verdict
# from the lane's own run, so the lanes of both revisions sign off first, side
# by side, while the checks that need no sign-off output run on other CPUs;
# then the tops of both revisions, and last the checks that read the sign-off
# runs' extraction.
SIGNOFF_OUT = build/signoff
SIGNOFF_CPUS = 0-3 4-7
CHECK_CPUS = 8-11
SIGNOFF_PHASES = signoff-lane,signoff-lane-a1 signoff-top,signoff-top-a1
SIGNOFF_BESIDE = a1-equivalence own-xor own-floorplan own-spares own-vt own-reset own-scan
SIGNOFF_AFTER = own-flat own-clocks
.PHONY: signoff signoff-lane signoff-top signoff-lane-a1 signoff-top-a1 $(SIGNOFF_BESIDE) $(SIGNOFF_AFTER)
signoff: final abstract a1
	@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/*.rc; \
	step() { \
	  $(MAKE) --no-print-directory $$1 CPUS=$$2 > $(SIGNOFF_OUT)/$$1.log 2>&1 && status=0 || status=$$?; \
	  echo $$status > $(SIGNOFF_OUT)/$$1.rc; \
	}; \
	first=yes; \
	for phase in $(SIGNOFF_PHASES); do \
	  steps=($${phase//,/ }); cpus=($(SIGNOFF_CPUS)); \
	  for index in 0 1; do \
	    echo "== $${steps[$$index]} on CPUs $${cpus[$$index]}"; \
	    step $${steps[$$index]} $${cpus[$$index]} & \
	  done; \
	  if [ $$first = yes ]; then \
	    first=no; \
	    { for check in $(SIGNOFF_BESIDE); do step $$check $(CHECK_CPUS); done; } & \
	  fi; \
	  wait; \
	done; \
	for check in $(SIGNOFF_AFTER); do step $$check $(CHECK_CPUS); done; \
	passed=0; failed=0; \
	for name in $(subst $(comma), ,$(SIGNOFF_PHASES)) $(SIGNOFF_BESIDE) $(SIGNOFF_AFTER); do \
	  echo "== $$name"; tail -n 4 $(SIGNOFF_OUT)/$$name.log; \
	  if [ "$$(cat $(SIGNOFF_OUT)/$$name.rc 2> /dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED $$name"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_FLAGS=--release applies the release bars to every run
SIGNOFF_FLAGS ?=
signoff-lane:
	$(PINNED) signoff run signoff/sbt_lane.toml --out $(SIGNOFF_OUT)/sbt_lane -j 4 $(SIGNOFF_FLAGS)
signoff-top:
	$(PINNED) signoff run signoff/sbt_rdo.toml --out $(SIGNOFF_OUT)/sbt_rdo -j 4 $(SIGNOFF_FLAGS)
signoff-lane-a1:
	$(PINNED) signoff run signoff/sbt_lane_a1.toml --out $(SIGNOFF_OUT)/sbt_lane_a1 -j 4 $(SIGNOFF_FLAGS)
signoff-top-a1:
	$(PINNED) signoff run signoff/sbt_rdo_a1.toml --out $(SIGNOFF_OUT)/sbt_rdo_a1 -j 4 $(SIGNOFF_FLAGS)
own-xor:
	+$(A1_MAKE) LEVEL=sbt_lane xor xor-fault
	+$(A1_MAKE) LEVEL=sbt_rdo xor
own-floorplan:
	python3 scripts/check_floorplan.py --level lane --def build/sbt_lane/6_final.def --settings flow/sbt_lane.mk
	python3 scripts/check_floorplan.py --level top --def build/sbt_rdo/6_final.def --lef build/sbt_lane/sbt_lane.lef --settings flow/sbt_rdo.mk
own-spares:
	python3 scripts/check_spares.py --level lane --def build/sbt_lane/6_final.def
	python3 scripts/check_spares.py --level top --def build/sbt_rdo/6_final.def --lef build/sbt_lane/sbt_lane.lef
own-vt:
	python3 scripts/check_vt_share.py build/sbt_lane/6_final.def
	python3 scripts/check_vt_share.py build/sbt_rdo/6_final.def
own-reset:
	python3 scripts/reset_check.py --level sbt_lane --netlist build/sbt_lane/6_final.v --simulator '$(SIMULATE)'
	python3 scripts/reset_check.py --level sbt_rdo --netlist build/sbt_rdo/6_final.v --lane-netlist build/sbt_lane/6_final.v --simulator '$(SIMULATE)'
own-scan:
	python3 scripts/scan_check.py --level sbt_lane --netlist build/sbt_lane/6_final.v --simulator '$(SIMULATE)'
	python3 scripts/scan_check.py --level sbt_rdo --netlist build/sbt_rdo/6_final.v --lane-netlist build/sbt_lane/6_final.v --simulator '$(SIMULATE)'

# flat timing and clock trees, on the sign-off command's own netlists and extraction
LANE_SIGNOFF = $(SIGNOFF_OUT)/sbt_lane
TOP_SIGNOFF = $(SIGNOFF_OUT)/sbt_rdo
own-flat:
	python3 scripts/flat_timing.py --clocks propagated --jobs 4 \
	  --top-netlist $(TOP_SIGNOFF)/layout/final.v --lane-netlist $(LANE_SIGNOFF)/layout/final.v \
	  --top-spef slow=$(TOP_SIGNOFF)/parasitics/SS.spef --top-spef fast=$(TOP_SIGNOFF)/parasitics/FF.spef \
	  --lane-spef slow=$(LANE_SIGNOFF)/parasitics/SS.spef --lane-spef fast=$(LANE_SIGNOFF)/parasitics/FF.spef \
	  --parasitics "sign-off extraction of both levels" --out build/timing_checks/flat
own-clocks:
	python3 scripts/clock_report.py --level lane --jobs 4 --lane-netlist $(LANE_SIGNOFF)/layout/final.v \
	  --lane-spef slow=$(LANE_SIGNOFF)/parasitics/SS.spef --lane-spef typical=$(LANE_SIGNOFF)/parasitics/TT.spef \
	  --lane-spef fast=$(LANE_SIGNOFF)/parasitics/FF.spef \
	  --parasitics "sign-off extraction of the lane" --out build/timing_checks/clock_lane
	python3 scripts/clock_report.py --level top --jobs 4 \
	  --top-netlist $(TOP_SIGNOFF)/layout/final.v --lane-netlist $(LANE_SIGNOFF)/layout/final.v \
	  --top-spef slow=$(TOP_SIGNOFF)/parasitics/SS.spef --top-spef typical=$(TOP_SIGNOFF)/parasitics/TT.spef \
	  --top-spef fast=$(TOP_SIGNOFF)/parasitics/FF.spef \
	  --lane-spef slow=$(LANE_SIGNOFF)/parasitics/SS.spef --lane-spef typical=$(LANE_SIGNOFF)/parasitics/TT.spef \
	  --lane-spef fast=$(LANE_SIGNOFF)/parasitics/FF.spef \
	  --parasitics "sign-off extraction of both levels" --out build/timing_checks/clock_top

# Runs at another multiplier count, outside sign-off. The package is copied
# to folder $(1) with N_MULT set to $(2), beside a design description that
# reads it, because the RTL stays at its own value.
define multiplier_copy
	rm -rf $(1) && mkdir -p $(1)
	sed 's/^\(  localparam int N_MULT = \)[0-9]*;/\1$(2);/' rtl/common/sbt_pkg.sv > $(1)/sbt_pkg.sv
	grep -q '^  localparam int N_MULT = $(2);' $(1)/sbt_pkg.sv
	sed -e 's|"rtl/common/sbt_pkg.sv"|"$(1)/sbt_pkg.sv"|' -e 's|+multipliers=[0-9]*|+multipliers=$(2)|' \
	  designs/sbt_rdo.json > $(1)/design.json
	grep -q '"$(1)/sbt_pkg.sv"' $(1)/design.json
	grep -q '"+test=workload .*+multipliers=$(2)"' $(1)/design.json
endef

# The workload run at eight multipliers. It fails like the bench's own when
# the figure is over 640.
BENCH8 = build/bench8
.PHONY: bench-8 bench-8-cases ci-bench-8
bench-8:
	$(call multiplier_copy,$(BENCH8),8)
	@status=0; \
	python3 tb/run_bench.py --design $(BENCH8)/design.json --build $(BENCH8) --only workload \
	  --simulator '$(SIMULATE)' || status=$$?; \
	log=$$(ls $(BENCH8)/simulator/logs/test=workload*.log); \
	grep -E '^(FIGURE|ERROR|BENCH)' $$log; \
	grep -q '^FIGURE multipliers 8$$' $$log && grep -q '^FIGURE cu16_cycles [0-9]' $$log && exit $$status

# the cases entries at eight multipliers, with the assertions on
BENCH8_CASES = build/bench8_cases
bench-8-cases:
	$(call multiplier_copy,$(BENCH8_CASES),8)
	python3 tb/run_bench.py --design $(BENCH8_CASES)/design.json --build $(BENCH8_CASES) --only test=cases \
	  --simulator '$(SIMULATE)'
	test $$(ls $(BENCH8_CASES)/simulator/logs/test=cases*.log | wc -l) -eq 4
ci-bench-8: bench-8-cases

# The new cases on the lane with one mend undone in a copy of the RTL: side32
# on the old 32-point row (a[11] = 45, a[28] = 88) must give level beats that
# differ, and side4 at eight multipliers on the old pop order (pass 1 upwards)
# must fire the lane's same-word assertion. Both pass on the RTL as it is.
OLD_ENGINE = build/old_engine
.PHONY: bench-old-engine ci-old-engine
bench-old-engine:
	$(call multiplier_copy,$(OLD_ENGINE)/row,4)
	cp -r rtl $(OLD_ENGINE)/row/rtl
	sed -i -e "s/8'd42, 8'd46, 8'd50,/8'd42, 8'd45, 8'd50,/" -e "s/8'd86, 8'd87, 8'd88,/8'd86, 8'd88, 8'd88,/" \
	  $(OLD_ENGINE)/row/rtl/lane/kernel_gen.sv
	test $$(diff rtl/lane/kernel_gen.sv $(OLD_ENGINE)/row/rtl/lane/kernel_gen.sv | grep -c '^>') -eq 2
	sed 's|"rtl/|"$(OLD_ENGINE)/row/rtl/|' $(OLD_ENGINE)/row/design.json > $(OLD_ENGINE)/row/old.json
	python3 tb/run_bench.py --design $(OLD_ENGINE)/row/design.json --build $(OLD_ENGINE)/row/new --only case=side32 \
	  --simulator '$(SIMULATE)'
	! python3 tb/run_bench.py --design $(OLD_ENGINE)/row/old.json --build $(OLD_ENGINE)/row/old --only case=side32 \
	  --simulator '$(SIMULATE)'
	grep -E '^(ERROR|BENCH)' $(OLD_ENGINE)/row/old/simulator/logs/*.log | cut -c 1-120
	grep -q '^ERROR .*level packet .* differs' $(OLD_ENGINE)/row/old/simulator/logs/*.log
	$(call multiplier_copy,$(OLD_ENGINE)/pop,8)
	cp -r rtl $(OLD_ENGINE)/pop/rtl
	sed -i 's/assign pop_descending = bank_pass\[pop_bank\] == PASS1 || /assign pop_descending = /' \
	  $(OLD_ENGINE)/pop/rtl/lane/xform_engine.sv
	test $$(diff rtl/lane/xform_engine.sv $(OLD_ENGINE)/pop/rtl/lane/xform_engine.sv | grep -c '^>') -eq 1
	sed 's|"rtl/|"$(OLD_ENGINE)/pop/rtl/|' $(OLD_ENGINE)/pop/design.json > $(OLD_ENGINE)/pop/old.json
	python3 tb/run_bench.py --design $(OLD_ENGINE)/pop/design.json --build $(OLD_ENGINE)/pop/new --only case=side4 \
	  --simulator '$(SIMULATE)'
	! python3 tb/run_bench.py --design $(OLD_ENGINE)/pop/old.json --build $(OLD_ENGINE)/pop/old --only case=side4 \
	  --simulator '$(SIMULATE)'
	grep -c '^ERROR.*rtl/lane/sbt_lane\.sv:' $(OLD_ENGINE)/pop/old/simulator/logs/*.log
	grep -E "^BENCH" $(OLD_ENGINE)/pop/old/simulator/logs/*.log
ci-old-engine: bench-old-engine

# hand-off views for chip integration, of revisions A0 and A1 at both levels
BUILD ?= build
HANDOFF ?= $(BUILD)/handoff
REVISIONS = a0 a1
VIEW_CORNERS = slow typical fast
MODES = func shift
.PHONY: handoff $(addprefix handoff-,$(REVISIONS))
handoff: final abstract sbt_rdo-abstract a1 $(addprefix handoff-,$(REVISIONS))

# A0 views are in BUILD/LEVEL and A1 views in BUILD/LEVEL_a1, under the same
# names. Every view is checked for its level and corner before anything is
# copied, so that a missing or misnamed view fails the target and leaves no
# folder of that revision, not even an earlier one.
$(addprefix handoff-,$(REVISIONS)): handoff-%:
	@faults=0; \
	fault() { echo "handoff $*: $$1"; faults=$$((faults + 1)); }; \
	for level in $(LEVELS); do \
	  source=$(BUILD)/$${level}$(if $(filter a1,$*),_a1); \
	  views="$$source/6_final.gds $$source/6_final.v $$source/6_final.spef $$source/$$level.lef"; \
	  views="$$views $(foreach corner,$(VIEW_CORNERS),$$source/$${level}_$(corner).lib)"; \
	  views="$$views $(foreach mode,$(MODES),constraints/$${level}_$(mode).sdc)"; \
	  for view in $$views; do \
	    test -s $$view || fault "missing $$view"; \
	  done; \
	  test ! -s $$source/6_final.v || grep -q -m1 "^module $$level " $$source/6_final.v \
	    || fault "$$source/6_final.v has no module $$level"; \
	  test ! -s $$source/6_final.spef || grep -q -m1 "^\*DESIGN \"$$level\"" $$source/6_final.spef \
	    || fault "$$source/6_final.spef is not of $$level"; \
	  test ! -s $$source/$$level.lef || grep -q -m1 "^MACRO $$level$$" $$source/$$level.lef \
	    || fault "$$source/$$level.lef has no macro $$level"; \
	  for corner in $(VIEW_CORNERS); do \
	    lib=$$source/$${level}_$$corner.lib; \
	    test ! -s $$lib || grep -q -m1 "^library ($${level}_$$corner)" $$lib \
	      || fault "$$lib is not the $$corner view of $$level"; \
	  done; \
	done; \
	rm -rf $(HANDOFF)/$*; \
	test $$faults -eq 0 || { echo "handoff $*: $$faults faults, nothing copied"; exit 1; }
	@for level in $(LEVELS); do \
	  source=$(BUILD)/$${level}$(if $(filter a1,$*),_a1); \
	  target=$(HANDOFF)/$*/$$level; \
	  mkdir -p $$target; \
	  for kind in gds v spef; do \
	    cp $$source/6_final.$$kind $$target/$$level.$$kind; \
	  done; \
	  cp $$source/$$level.lef $(foreach corner,$(VIEW_CORNERS),$$source/$${level}_$(corner).lib) $$target/; \
	  cp $(foreach mode,$(MODES),constraints/$${level}_$(mode).sdc) $$target/; \
	  (cd $$target && sha256sum * > SHA256SUMS); \
	done
	@ls -l $(HANDOFF)/$*/*
