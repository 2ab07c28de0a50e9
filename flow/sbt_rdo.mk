# synthesis
export SOURCES ?= $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
export SDC_FILE ?= constraints/sbt_rdo_func.sdc
export MACROS = fakeram_256x128 fakeregfile_128x64
export BLACKBOX = sbt_lane
export BLOCKS = sbt_lane
export KEEP_CELLS = *u_icg
export SYNTH_EFFORT = medium
export SYNTH_LATE_DERATE = 1.10
# registers that revision A1 rewires, which must survive although A0 holds them constant
export KEPT_REGISTERS = u_decide.res_flag_q
export SYNTH_UNIT_NAMES = 1

# floorplan, derived in the specification's floorplan section
export CORE_MARGIN = 1.08
# a pin strip of 8 um beside the CU buffers overflowed at global route (fp2)
export WEST_STRIP = 10
export EAST_STRIP = 8
export COLUMN_GAP = 2.16
export SPINE_HEIGHT = 12
export LANE_CHANNEL = 0.864
export UNIT_REGIONS = 1
export MACRO_CHANNEL = 5
export CHANNEL_DENSITY = 40
export TAP_DISTANCE = 25
# half the lane channel, so that no row, tap or cell stands between the lanes
export MACRO_HALO = 0.432
export PIN_CORNER = 3
export PIN_GROUP_GAP = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# power grid
export PDN_TCL = flow/pdn_top.tcl

# scan and spares
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 32
export SPARE_SHARE = 0.035
export SPARE_REACH = 30
# final over globally placed cell area of the last routed top (3,382 of 2,645 um2
# without spares), so that the spares stay above 3% of the final area
export SPARE_GROWTH = 1.28
# A1's spine routes run up to the 120 um reach of its script from a spare
# NAND2 or buffer, which read 0.41 ns of slew at SS from NAND2x1 and 0.32 ns
# from BUFx2 (runs/top_area.rst), so the top's spares of these kinds are stronger.
export SPARE_DRIVES = nand2:NAND2x2_ASAP7_75t_R buf:BUFx4_ASAP7_75t_R
export SPARE_CLUSTER = *u_decide*
export SPARE_CLUSTER_GROUPS = 4
export SPINE_SPARE_PITCH = 100

# equivalence
export EQUIVALENCE_RESET = rst_n

# placement
export PLACE_DENSITY = 0.55

# clock tree
export MIN_CLOCK_LAYER = M4
export CLOCK_RC_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
# the tree builder holds back about 56 ps of its limit for routing; at 25 ps
# the top's tree ran to 412 ps and clocked the lanes 25 to 49 ps before the
# top's flip-flops, which broke the lane input budgets and the port spread in
# flat timing, while 66 ps gives 375 ps and lanes 16 to 29 ps early
export CTS_MAX_SKEW = 66
export CTS_MAX_SLEW = 50
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 20
export MEMORY_GATE_LEVELS = 1

# repair after the tree and on global routes
export SETUP_MARGIN = 10
# flat timing reads hold inside a block a few ps worse than the block alone, and
# the memories' hold needs room too
export HOLD_MARGIN = 15
# flat timing read the CU-stream port registers 13 ps short of hold (top_b)
export PORT_HOLD_MARGIN = 30
# Revision A1 replaces the AND2 in front of record bit 63 with a spare
# inverter and AO22, which cost that path 59 ps at SS (runs/top_area.rst), so
# repair holds the paths into the register to 60 ps more than the 25 ps of the
# constraints.
export A1_REPAIR_UNCERTAINTY = 85
# lane input shares of the period outside the lane, as flat timing holds them,
# first match first; scan pins are timed in the shift mode
export LANE_INPUT_BUDGETS = bc_*:72 cand_*:72 out_*:72 cost_*:75 sel_*:75 *:60
export LANE_BUDGET_SKIP = scan_*
# Flat timing counts a lane pin from the mean clock of that lane's registers,
# which come about 40 ps before the top's at SS, and the layout's extraction
# reads up to 20 ps better than sign-off's on these routes.
export LANE_BUDGET_MARGIN = 70

# routing
export ROUTING_ADJUSTMENT = M2:0.25 M3:0.25 M4:0.25 M5:0.25 M6:0.25 M7:0.25
export ROUTE_RETRIES = 3
# repair on extracted wires after the route; sign-off read the paths from the
# east lanes into decide about 12 ps worse than this extraction (top_full_3 at
# -3.1 ps after a repair to 5 ps), so the repair aims at 20 ps
export ROUTED_SETUP_MARGIN = 20
export ROUTED_HOLD_MARGIN = 10
export CLOCK_GATE_MARGIN = 25
# Repair on the routes of the 74,445 um2 top left 29.7% of its cells in SLVT,
# most with 80 ps or more of slack (runs/top_area.rst). Those that keep 60 ps,
# which covers the 12 ps that sign-off's extraction reads worse, take LVT.
export VT_RECOVERY_SLACK = 60
export RECOVERY_VT_SUFFIX = L
