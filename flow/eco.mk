SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
RTL_COMMON = $(sort $(wildcard rtl/common/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
include tools/tools.mk
include flow/kit.mk
include flow/$(LEVEL).mk

# revision A1 starts from the routed A0 layout of the level; A0_BUILD may name
# another folder that holds A0 layouts
A0_BUILD ?= $(BUILD)
A0 = $(A0_BUILD)/$(LEVEL)
B = $(BUILD)/$(LEVEL)_a1

# the sources with the patches of eco/ applied, which flow/a1.mk extracts
A1_TREE ?= $(BUILD)/a1/tree
A1_SOURCES = $(addprefix $(A1_TREE)/,$(SOURCES))
PYTHON = $(or $(PYTHON_EXE),python3)

export LEVEL
export BUILD
export BUILD_DIR = $(B)
export FLOW_DIR = flow
export THREADS
export A0_DB = $(A0)/6_final.odb
export MACRO_LIBS = $(call macro_lib,$(MACROS))
# a block is placed as its A1 views and layout
export ADDITIONAL_LEFS = $(call macro_lef,$(MACROS)) $(foreach block,$(BLOCKS),$(BUILD)/$(block)_a1/$(block).lef)
export ADDITIONAL_LIBS = $(call macro_lib,$(MACROS)) $(foreach block,$(BLOCKS),$(BUILD)/$(block)_a1/$(block)_slow.lib)
export BLOCK_GDS = $(foreach block,$(BLOCKS),$(BUILD)/$(block)_a1/6_final.gds)
BLOCK_VIEWS = $(foreach block,$(BLOCKS),$(BUILD)/$(block)_a1/$(block).lef $(BUILD)/$(block)_a1/$(block)_slow.lib \
  $(BUILD)/$(block)_a1/$(block)_typical.lib $(BUILD)/$(block)_a1/$(block)_fast.lib)
HOOKS = $(wildcard tools/hooks/*.tcl)
ECO_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER TIE_LOW_CELL TAP_CELL_NAME FILL_CELLS CELL_GDS \
  GDS_ALLOW_EMPTY KLAYOUT_TECH

.PHONY: a1 views synth design equivalence xor xor-fault FORCE
a1: $(B)/6_final.odb synth design views
views: $(B)/$(LEVEL).lef
synth: $(B)/synth/1_synth.v
design: $(B)/design.json

define stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

logged = $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# the change on the routed A0 layout
$(B)/6_final.stamp: FORCE
	$(call stamp,$(A0_DB) $(BLOCK_VIEWS) $(BLOCK_GDS) eco/$(LEVEL)_a1.tcl eco/common.tcl $(SDC_FILE) \
	  flow/common.tcl flow/stage_report.tcl $(HOOKS),$(ECO_SETTINGS))

$(B)/6_final.odb: $(B)/6_final.stamp
	@echo "revision A1 of $(LEVEL) from $(A0_DB)"
	@$(call logged,$(LAYOUT) eco/$(LEVEL)_a1.tcl,$(@D)/logs/a1.log)
	@grep -E "^(a1_lambda|spares used|  spare_|nets rerouted|round|cells:)" $(@D)/logs/a1.log || true
	@cat $(@D)/reports/6_final_summary.txt

$(B)/6_final.def $(B)/6_final.gds $(B)/6_final.v $(B)/6_final.spef: $(B)/6_final.odb

# the block's LEF and a timing view a corner, each corner in a session of its own
$(B)/$(LEVEL).stamp: $(B)/6_final.odb FORCE
	$(call stamp,$< $(SDC_FILE) $(BLOCK_VIEWS) flow/abstract.tcl flow/common.tcl $(HOOKS),)

$(B)/$(LEVEL).lef: $(B)/$(LEVEL).stamp
	@echo "abstract of $(LEVEL) A1"
	@$(call logged,VIEW_CORNER=slow VIEW_LIB_FILES='$(SLOW_LIB_FILES)' $(LAYOUT) flow/abstract.tcl,$(@D)/logs/abstract_slow.log)
	@$(call logged,VIEW_CORNER=typical VIEW_LIB_FILES='$(TYPICAL_LIB_FILES)' $(LAYOUT) flow/abstract.tcl,$(@D)/logs/abstract_typical.log)
	@$(call logged,VIEW_CORNER=fast VIEW_LIB_FILES='$(FAST_LIB_FILES)' $(LAYOUT) flow/abstract.tcl,$(@D)/logs/abstract_fast.log)

$(B)/$(LEVEL)_slow.lib $(B)/$(LEVEL)_typical.lib $(B)/$(LEVEL)_fast.lib: $(B)/$(LEVEL).lef

# the sign-off command's description of the patched design and bench
$(B)/design.json: $(A1_TREE)/designs/$(LEVEL).json eco/a1_design.py
	@mkdir -p $(@D)
	python3 eco/a1_design.py $(A1_TREE) $(LEVEL) $@

# synthesis of the patched sources, the reference of the revision's netlist
SYNTH_SETTINGS = MACROS BLACKBOX KEEP_CELLS SYNTH_EFFORT SYNTH_LATE_DERATE SYNTH_UNIT_NAMES DONT_USE_CELLS SLOW_LIB_FILES
$(B)/synth/1_synth.stamp: FORCE
	@test -d $(A1_TREE) || { echo "no patched sources in $(A1_TREE)"; exit 1; }
	$(call stamp,$(A1_SOURCES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/kit.mk,$(SYNTH_SETTINGS))

$(B)/synth/1_synth.v: $(B)/synth/1_synth.stamp
	@echo "synthesis of $(LEVEL) A1"
	@rm -rf $(@D)/stages
	@SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(@D) SYNTH_SOURCES='$(A1_SOURCES)' SYNTH_BLACKBOX='$(BLACKBOX)' \
	  SYNTH_SDC='$(SDC_FILE)' SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) CELL_LEFS='$(SC_LEF)' DONT_USE='$(DONT_USE_CELLS)' \
	  $(call logged,$(SYNTHESIZE),$(@D)/logs/1_synth.log)

# The revision's netlist is proved equal to the patched sources in two steps:
# the synthesized patched sources against the sources, then the revision's
# netlist against that synthesized netlist, in which a block stays a box that
# takes its declaration from the block's sources. The revision keeps the
# register names of the A0 synthesis, so the stages of both syntheses guide
# the second proof. The direct proof of the revision's netlist against the
# sources is a target of its own, since at the top it ends without an answer
# on its budget.
BLOCK_SOURCES = $(if $(BLOCKS),$(filter-out $(A1_TREE)/rtl/top/%,$(A1_SOURCES)))
.PHONY: equivalence-direct
equivalence: $(B)/6_final.odb $(B)/synth/1_synth.v
	@echo "equivalence of $(LEVEL) A1 synthesis with the patched sources"
	@$(call logged,PINNED='$(PINNED)' SOURCES='$(A1_SOURCES)' tools/equivalence.sh $(LEVEL) $(B)/synth/1_synth.v \
	  $(B)/synth/stages $(B)/equivalence_synth_rtl,$(B)/logs/equivalence_synth_rtl.log)
	@tail -3 $(B)/logs/equivalence_synth_rtl.log
	@echo "equivalence of $(LEVEL) A1 with the synthesized patched sources"
	@$(call logged,PINNED='$(PINNED)' SOURCES='$(B)/synth/1_synth.v $(BLOCK_SOURCES)' tools/equivalence.sh $(LEVEL) $(B)/6_final.v \
	  '$(B)/synth/stages $(A0)/stages' $(B)/equivalence_synth,$(B)/logs/equivalence_synth.log)
	@tail -3 $(B)/logs/equivalence_synth.log

equivalence-direct: $(B)/6_final.odb $(B)/synth/1_synth.v
	@echo "equivalence of $(LEVEL) A1 with the patched sources"
	@$(call logged,PINNED='$(PINNED)' SOURCES='$(A1_SOURCES)' tools/equivalence.sh $(LEVEL) $(B)/6_final.v \
	  '$(B)/synth/stages $(A0)/stages' $(B)/equivalence_rtl,$(B)/logs/equivalence_rtl.log)
	@tail -3 $(B)/logs/equivalence_rtl.log

# every layer below M1 as in A0
xor: $(B)/6_final.odb
	$(PINNED) $(PYTHON) scripts/check_xor.py $(A0)/6_final.gds $(B)/6_final.gds --threads $(THREADS) \
	  --report $(B)/reports/xor.txt

# the XOR must catch a cell of the revision moved by one site
xor-fault: $(B)/6_final.odb
	$(PINNED) $(PYTHON) tests/xor_cases.py --from $(B)/6_final.gds $(B)/xor_fault
	@status=0; $(PINNED) $(PYTHON) scripts/check_xor.py $(A0)/6_final.gds $(B)/xor_fault/moved.gds \
	  --threads $(THREADS) --report $(B)/xor_fault/xor.txt || status=$$?; \
	test $$status -eq 1 || { echo "the XOR passed a moved cell or could not run (exit $$status)"; exit 1; }

# a script of one's own with the revision's settings, such as a look at its layout
.PHONY: run
run:
	@$(LAYOUT) $(SCRIPT)

.SECONDARY:
