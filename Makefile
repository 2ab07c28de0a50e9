SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

LEVELS = sbt_lane sbt_rdo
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

# checks of every landing
CI = build/ci
CI_STEPS = ci-tests ci-reset ci-bench-lane ci-bench-top ci-flow ci-equivalence ci-early-lane ci-early-top ci-floorplan ci-spares ci-vt ci-scan-lane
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
# last line counts what failed
SIGNOFF_OUT = build/signoff
SIGNOFF_STEPS = signoff-lane signoff-top own-floorplan own-spares own-vt own-reset own-scan own-flat own-clocks
.PHONY: signoff $(SIGNOFF_STEPS)
signoff: final abstract
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED $$step"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-lane:
	signoff run signoff/sbt_lane.toml --out $(SIGNOFF_OUT)/sbt_lane -j 4
signoff-top:
	signoff run signoff/sbt_rdo.toml --out $(SIGNOFF_OUT)/sbt_rdo -j 4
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

# hand-off views for chip integration: GDS, LEF, Liberty, netlist, SPEF and SDC of each level
HANDOFF = build/handoff
.PHONY: handoff
handoff: final abstract sbt_rdo-abstract
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/6_final.gds build/$$level/6_final.v build/$$level/6_final.spef build/$$level/$$level.lef $(HANDOFF)/$$level/; \
	  cp build/$$level/$${level}_slow.lib build/$$level/$${level}_typical.lib build/$$level/$${level}_fast.lib $(HANDOFF)/$$level/; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc $(HANDOFF)/$$level/; \
	done
	@ls -R $(HANDOFF)
