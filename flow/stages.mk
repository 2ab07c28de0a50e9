SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
RTL_COMMON = $(sort $(wildcard rtl/common/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))

include tools/tools.mk
include flow/kit.mk
include flow/$(LEVEL).mk

B = $(BUILD)/$(LEVEL)
export LEVEL
export BUILD_DIR = $(B)
export FLOW_DIR = flow
export THREADS
export MACRO_LIBS = $(call macro_lib,$(MACROS))
export ADDITIONAL_LEFS = $(call macro_lef,$(MACROS)) $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block).lef)
export ADDITIONAL_LIBS = $(call macro_lib,$(MACROS)) $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block)_slow.lib)
HOOKS = $(wildcard tools/hooks/*.tcl)
BLOCK_VIEWS = $(foreach block,$(BLOCKS),$(BUILD)/$(block)/$(block).lef $(BUILD)/$(block)/$(block)_slow.lib \
  $(BUILD)/$(block)/$(block)_typical.lib $(BUILD)/$(block)/$(block)_fast.lib)
BLOCK_GDS = $(foreach block,$(BLOCKS),$(BUILD)/$(block)/6_final.gds)
export BUILD

.PHONY: synth floorplan grid gplace place cts route final abstract FORCE
synth: $(B)/1_synth.v
floorplan: $(B)/2_1_floorplan.odb
grid: $(B)/2_2_grid.odb
gplace: $(B)/3_1_gplace.odb
place: $(B)/3_2_place.odb
cts: $(B)/4_cts.odb
route: $(B)/5_route.odb
final: $(B)/6_final.odb
abstract: $(B)/$(LEVEL).lef

# settings that each stage reads
SYNTH_SETTINGS = SOURCES SDC_FILE MACROS BLACKBOX KEEP_CELLS SYNTH_EFFORT SYNTH_LATE_DERATE SYNTH_UNIT_NAMES \
  KEPT_REGISTERS DONT_USE_CELLS SLOW_LIB_FILES
FLOORPLAN_SETTINGS = BLOCKS DIE_AREA CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN SPARE_SHARE \
  REPAIR_SHARE TAP_DISTANCE ENGINE_CHANNEL MACRO_CHANNEL CHANNEL_DENSITY \
  MACRO_HALO PORT_DEPTH PIN_CORNER PIN_GROUP_GAP WEST_STRIP EAST_STRIP COLUMN_GAP \
  SPINE_HEIGHT LANE_CHANNEL UNIT_REGIONS BROADCAST_REGION MIN_ROUTING_LAYER MAX_ROUTING_LAYER SCAN_FLOP_MAP
GRID_SETTINGS = PDN_TCL TAP_DISTANCE MACRO_HALO TAP_CELL_NAME
PLACE_SETTINGS = PLACE_DENSITY SCAN_CHAINS SCAN_FIRST_PORT SPARE_REACH SPARE_CLUSTER SPARE_CLUSTER_GROUPS \
  SPINE_SPARE_PITCH SPARE_SHARE SPARE_GROWTH SPARE_DRIVES TIE_LOW_CELL
CTS_SETTINGS = MIN_CLOCK_LAYER CLOCK_RC_LAYER CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER MEMORY_MASTERS MACRO_CLOCK_PINS MEMORY_CLOCK_BUFFER MEMORY_GATE_LEVELS CLOCK_GATE_PATTERN CLOCK_GATE_CLOCK CTS_BUFFER_INPUT CTS_BUFFER_OUTPUT FLOP_PATTERN CTS_BUFFER_PATTERN SETUP_MARGIN HOLD_MARGIN PORT_HOLD_MARGIN \
  A1_REPAIR_UNCERTAINTY KEPT_REGISTERS LANE_INPUT_BUDGETS LANE_BUDGET_SKIP LANE_BUDGET_MARGIN
ROUTE_SETTINGS = MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER ROUTING_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN PORT_HOLD_MARGIN \
  A1_REPAIR_UNCERTAINTY KEPT_REGISTERS LANE_INPUT_BUDGETS LANE_BUDGET_SKIP LANE_BUDGET_MARGIN \
  MEMORY_MASTERS MACRO_PIN_LAYER MACRO_COVER_LAYER MACRO_PIN_STRIP MACRO_GAP_MARGIN MACRO_GAP_LAYERS ROUTE_RETRIES \
  ROUTED_SETUP_MARGIN ROUTED_HOLD_MARGIN CLOCK_GATE_PATTERN CLOCK_GATE_ENABLE CLOCK_GATE_MARGIN FASTEST_VT_SUFFIX \
  VT_RECOVERY_SLACK RECOVERY_VT_SUFFIX INPUT_SETUP_TARGET
FINAL_SETTINGS = FILL_CELLS CELL_GDS GDS_ALLOW_EMPTY KLAYOUT_TECH

# the stamp of a stage holds its settings and the checksums of its inputs, and
# is rewritten only when they change, so a stage reruns on content alone.
# Every stage from placement on times the design, so the constraints and the
# blocks' views are inputs of each: a view that changes the timing but not the
# abstract leaves the floorplan's database as it was.
STAGE_INPUTS = $(SDC_FILE) $(BLOCK_VIEWS)
define stamp
	@mkdir -p $(@D)/reports $(@D)/logs
	@{ printf '%s\n' $(foreach name,$(2),'$(name)=$($(name))'); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a tool's run into its log, whose end is shown when the run fails
logged = $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# synthesis
$(B)/1_synth.stamp: FORCE
	$(call stamp,$(SOURCES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/kit.mk,$(SYNTH_SETTINGS))

$(B)/1_synth.v: $(B)/1_synth.stamp
	@echo "synthesis of $(LEVEL)"
	@rm -rf $(@D)/stages
	@SYNTH_TOP=$(LEVEL) SYNTH_OUT=$(@D) SYNTH_SOURCES='$(SOURCES)' SYNTH_BLACKBOX='$(BLACKBOX)' \
	  SYNTH_SDC='$(SDC_FILE)' SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) CELL_LEFS='$(SC_LEF)' DONT_USE='$(DONT_USE_CELLS)' \
	  $(call logged,$(SYNTHESIZE),$(@D)/logs/1_synth.log)
	@python3 flow/cell_report.py $(LEVEL) $@ '$(SC_LEF) $(call macro_lef,$(MACROS))' | tee $(@D)/reports/synth_cells.txt
	@for register in $(KEPT_REGISTERS); do \
	  awk -F '\t' -v name="$$register" '{ gsub("/", ".", $$1) } $$1 == name && $$2 == "kept" { found = 1 } END { exit !found }' \
	    $(@D)/registers.tsv || { echo "register $$register has no flip-flop"; rm $@; exit 1; }; \
	done

# floorplan: outline, macros, pins, channels and scan flops
$(B)/2_1_floorplan.stamp: $(B)/1_synth.v FORCE
	$(call stamp,$< $(BLOCK_VIEWS) $(SDC_FILE) flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl \
	  flow/common.tcl $(HOOKS),$(FLOORPLAN_SETTINGS))

$(B)/2_1_floorplan.odb: $(B)/2_1_floorplan.stamp
	@echo "floorplan of $(LEVEL)"
	@python3 flow/floorplan.py $(LEVEL) $(@D)/1_synth.v $(@D)/floorplan_plan.tcl $(@D)/reports/floorplan.txt
	@$(call logged,$(LAYOUT) flow/floorplan.tcl,$(@D)/logs/2_1_floorplan.log)
	@cat $(@D)/reports/floorplan.txt

# taps and power grid
$(B)/2_2_grid.stamp: $(B)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/grid.tcl $(PDN_TCL) flow/common.tcl $(HOOKS),$(GRID_SETTINGS))

$(B)/2_2_grid.odb: $(B)/2_2_grid.stamp
	@echo "taps and power grid of $(LEVEL)"
	@$(call logged,$(LAYOUT) flow/grid.tcl,$(@D)/logs/2_2_grid.log)

# global placement, spares and scan chains
$(B)/3_1_gplace.stamp: $(B)/2_2_grid.odb FORCE
	$(call stamp,$< $(STAGE_INPUTS) flow/gplace.tcl flow/spares.py flow/spares.tcl flow/scan_stitch.tcl \
	  flow/checks.tcl flow/common.tcl $(HOOKS),$(PLACE_SETTINGS))

$(B)/3_1_gplace.odb: $(B)/3_1_gplace.stamp
	@echo "global placement of $(LEVEL)"
	@$(call logged,$(LAYOUT) flow/gplace.tcl,$(@D)/logs/3_1_gplace.log)
	@grep -E "^(spares|scan chains|flow checks)" $(@D)/logs/3_1_gplace.log

# repair, detailed placement and timing
$(B)/3_2_place.stamp: $(B)/3_1_gplace.odb FORCE
	$(call stamp,$< $(STAGE_INPUTS) flow/place.tcl flow/checks.tcl flow/summary.tcl flow/common.tcl $(HOOKS),$(PLACE_SETTINGS))

$(B)/3_2_place.odb: $(B)/3_2_place.stamp
	@echo "detailed placement of $(LEVEL)"
	@$(call logged,$(LAYOUT) flow/place.tcl,$(@D)/logs/3_2_place.log)
	@cat $(@D)/reports/place_summary.txt

# clock tree, with setup and hold repair after it
$(B)/4_cts.stamp: $(B)/3_2_place.odb FORCE
	$(call stamp,$< $(STAGE_INPUTS) flow/cts.tcl flow/clock_paths.tcl flow/repair_modes.tcl flow/stage_report.tcl \
	  flow/common.tcl $(HOOKS),$(CTS_SETTINGS))

$(B)/4_cts.odb: $(B)/4_cts.stamp
	@echo "clock tree of $(LEVEL)"
	@$(call logged,$(LAYOUT) flow/cts.tcl,$(@D)/logs/4_cts.log)
	@cat $(@D)/reports/4_cts_summary.txt

# global route with repair, antennas and detailed route
$(B)/5_route.stamp: $(B)/4_cts.odb FORCE
	$(call stamp,$< $(STAGE_INPUTS) flow/route.tcl flow/macro_edges.tcl flow/repair_modes.tcl flow/vt_recovery.tcl flow/input_paths.tcl flow/stage_report.tcl \
	  flow/common.tcl $(HOOKS),$(ROUTE_SETTINGS))

$(B)/5_route.odb: $(B)/5_route.stamp
	@echo "routing of $(LEVEL)"
	@$(call logged,$(LAYOUT) flow/route.tcl,$(@D)/logs/5_route.log)
	@cat $(@D)/reports/5_1_global_route_summary.txt $(@D)/reports/5_route_summary.txt

# fill, final database, netlist, GDS and extracted timing
$(B)/6_final.stamp: $(B)/5_route.odb FORCE
	$(call stamp,$< $(STAGE_INPUTS) $(BLOCK_GDS) flow/final.tcl flow/stage_report.tcl flow/common.tcl $(HOOKS),$(FINAL_SETTINGS))

$(B)/6_final.odb: $(B)/6_final.stamp
	@echo "final layout of $(LEVEL)"
	@$(call logged,$(LAYOUT) flow/final.tcl,$(@D)/logs/6_final.log)
	@cat $(@D)/reports/6_final_summary.txt

$(B)/6_final.def $(B)/6_final.gds $(B)/6_final.v: $(B)/6_final.odb

# a block's abstract for the level above, its LEF and a timing view, from the routed block
$(B)/$(LEVEL).stamp: $(B)/6_final.odb FORCE
	$(call stamp,$< $(STAGE_INPUTS) flow/abstract.tcl flow/common.tcl $(HOOKS),)

$(B)/$(LEVEL).lef: $(B)/$(LEVEL).stamp
	@echo "abstract of $(LEVEL)"
	@$(call logged,VIEW_CORNER=slow VIEW_LIB_FILES='$(SLOW_LIB_FILES)' $(LAYOUT) flow/abstract.tcl,$(@D)/logs/abstract_slow.log)
	@$(call logged,VIEW_CORNER=typical VIEW_LIB_FILES='$(TYPICAL_LIB_FILES)' $(LAYOUT) flow/abstract.tcl,$(@D)/logs/abstract_typical.log)
	@$(call logged,VIEW_CORNER=fast VIEW_LIB_FILES='$(FAST_LIB_FILES)' $(LAYOUT) flow/abstract.tcl,$(@D)/logs/abstract_fast.log)

$(B)/$(LEVEL)_slow.lib $(B)/$(LEVEL)_typical.lib $(B)/$(LEVEL)_fast.lib: $(B)/$(LEVEL).lef

.SECONDARY:

# pictures of a stage, drawn by OpenROAD from the DEF
$(B)/%.png: $(B)/%.def flow/picture.tcl
	@$(call logged,PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit \
	  flow/picture.tcl,$(@D)/logs/picture.log)

# the small picture of the final layout in the documents, scaled down in few colours
.PHONY: picture
picture: doc/$(LEVEL).png
doc/$(LEVEL).png: $(B)/6_final.png
	convert $< -resize 600x -colors 16 PNG8:$@

# equivalence of a placed netlist, scan and spares included, with the RTL
EQUIVALENCE_STAGE ?= 3_1_gplace
.PHONY: equivalence
equivalence: $(B)/$(EQUIVALENCE_STAGE).odb
	@echo "equivalence of $(LEVEL) at $(EQUIVALENCE_STAGE)"
	@$(call logged,PINNED='$(PINNED)' tools/equivalence.sh $(LEVEL) $(B)/$(EQUIVALENCE_STAGE).v $(B)/stages \
	  $(B)/equivalence,$(B)/logs/equivalence.log)
	@tail -3 $(B)/logs/equivalence.log

# a script of one's own in the level's settings, such as a look at a saved stage
.PHONY: run
run:
	@$(LAYOUT) $(SCRIPT)
