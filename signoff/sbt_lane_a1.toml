include = "signoff/sbt_lane.limits.toml"

# Revision A1, a metal-only change on the routed A0 lane. The design holds the
# patched tree's sources and bench, and a0 names the folder of the A0 layout
# that the change starts from.
design = "build/sbt_lane_a1/design.json"

[vars]
a0 = "build/sbt_lane"

[files]
synth = "build/sbt_lane_a1/synth/1_synth.v"
def = "build/sbt_lane_a1/6_final.def"
gds = "build/sbt_lane_a1/6_final.gds"

# Spares are rewired in metal alone, so every cell keeps its place, the layers
# below M1 stay as drawn and the clock tree, pins and outline are those of A0.
[frozen]
start = "$a0/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

# release 1.2 gates each memory clock pin by its port's enable: workload power
# at most 16 mW a lane, an estimate on the abstract memory models
[[goal]]
figure = "power_mw"
max = 16

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/sbt_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbt_lane_shift.sdc"]

# the lane's own port budgets, as in A0
[[timing.port]]
name = ["*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["bc_*", "cand_*", "out_*"]
modes = ["func"]
input_pct = [0.0, 72.0]
output_pct = [0.0, 80.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cost_*", "sel_*"]
modes = ["func"]
input_pct = [0.0, 75.0]
output_pct = [0.0, 80.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after the first global placement"

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.sv"]

# the top's RTL around the lane, in its bench
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["macros/fakeram_256x128.sv"]
