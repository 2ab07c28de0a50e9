# synthesis
export SOURCES ?= $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
export SDC_FILE ?= constraints/sbt_lane_func.sdc
export MACROS = fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64
export BLACKBOX =
export BLOCKS =
export KEEP_CELLS = *u_icg
export SYNTH_EFFORT = medium
export SYNTH_LATE_DERATE = 1.10
# registers that revision A1 rewires, which must survive although A0 holds them constant
export KEPT_REGISTERS = u_quant.u_quantizer.lambda_q[16]
export SYNTH_UNIT_NAMES = 0

# floorplan
# the outline holds the placed lane above 56% with a margin of a point, and the
# clock tree and hold buffers that come later only raise it
export CORE_UTILIZATION = 57
# the outline of release 1.1, which the top's floorplan and the lane's pins are
# built around; the synthesized area only has to keep it above the utilization
export DIE_AREA = 0 0 86.832 171.72
export CORE_ASPECT_RATIO = 2
export CORE_MARGIN = 1.08
export SPARE_SHARE = 0.035
export REPAIR_SHARE = 0.03
export TAP_DISTANCE = 25
export ENGINE_CHANNEL = 22
export MACRO_CHANNEL = 6
export CHANNEL_DENSITY = 40
export MACRO_HALO = 1.08
export PORT_DEPTH = 12
export PIN_CORNER = 2
export PIN_GROUP_GAP = 0.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# power grid
export PDN_TCL = flow/pdn_lane.tcl

# scan and spares
export SCAN_CHAINS = 8
export SCAN_FIRST_PORT = 0
export SPARE_REACH = 15
# final over globally placed cell area of the last routed lane (4,311 of 3,916 um2 without spares)
export SPARE_GROWTH = 1.10
export SPARE_CLUSTER = *u_quantizer.lambda_q*
export SPARE_CLUSTER_GROUPS = 4
export SPINE_SPARE_PITCH =

# placement
export PLACE_DENSITY = 0.62

# clock tree
export MIN_CLOCK_LAYER = M3
export CLOCK_RC_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
# the tree builder holds back about 45 ps of its limit for routing; at 25 ps it
# balanced this outline with three more levels (304 ps of latency), which the
# port registers pay for in derate, while 40 ps keeps six or seven levels
export CTS_MAX_SKEW = 40
export CTS_MAX_SLEW = 50
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export MEMORY_GATE_LEVELS = 1

# repair after the tree and on global routes
export SETUP_MARGIN = 10
# flat timing reads hold inside a block a few ps worse than the block alone, and
# the memories' hold needs room too
export HOLD_MARGIN = 15

# routing
export ROUTING_ADJUSTMENT = M2:0.25 M3:0.25 M4:0.25 M5:0.25
export ROUTE_RETRIES = 3
# repair on extracted wires after the route
export ROUTED_SETUP_MARGIN = 5
export ROUTED_HOLD_MARGIN = 10
# sign-off reads the input paths about 10 ps worse than the routed repair
export INPUT_SETUP_TARGET = 20
export CLOCK_GATE_MARGIN = 25
