export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef

# rvt comes first, so it sets the units and the default flops and buffers
VT_LIST = RVT LVT SLVT
VT_TAGS = R L SL
slow_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
typical_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_TT_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_TT_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_TT_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_TT_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_TT_nldm_220123.lib
fast_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib

export SLOW_LIB_FILES = $(foreach vt,$(VT_LIST),$(call slow_libs,$(vt)))
export TYPICAL_LIB_FILES = $(foreach vt,$(VT_LIST),$(call typical_libs,$(vt)))
export FAST_LIB_FILES = $(foreach vt,$(VT_LIST),$(call fast_libs,$(vt)))
# placement times setup, at the slow corner
export LIB_FILES = $(SLOW_LIB_FILES)
export TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

macro_lef = $(foreach macro,$(1),$(LEF_DIR)/$(macro).lef)
macro_lib = $(foreach macro,$(1),$(LIB_DIR)/$(macro).lib)

# small drive strengths are left out to ease congestion, as the kit's own flow does,
# and flops are limited to DFFHQN, whose scan twin SDFH is swapped in after the floorplan
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TIE_LOW_CELL = TIELOx1_ASAP7_75t_R
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# clock tree
export MEMORY_MASTERS = fake*
export MACRO_CLOCK_PINS = ^(clk|wclk|rclk)$$
export FLOP_PATTERN = *DF*
export CTS_BUFFER_PATTERN = BUF*
export CTS_BUFFER_INPUT = A
export CTS_BUFFER_OUTPUT = Y
export MEMORY_CLOCK_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_GATE_PATTERN = ICG*
export CLOCK_GATE_ENABLE = ENA
export CLOCK_GATE_CLOCK = CLK
export FASTEST_VT_SUFFIX = SL

# fill and layout
export FILL_CELLS = $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
export CELL_GDS = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
export KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
# the memories have no layout in the kit
export GDS_ALLOW_EMPTY = fake.*

# The memories' pins reach 24 to 36 nm in from their edge, their supply
# stripes start 48 nm in and their own M4 obstruction 100 nm in.
export MACRO_PIN_LAYER = M4
export MACRO_COVER_LAYER = M5
export MACRO_PIN_STRIP = 0.048 0.1
export MACRO_GAP_MARGIN = 0.2
export MACRO_GAP_LAYERS = M1 M2 M3
