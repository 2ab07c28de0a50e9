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
