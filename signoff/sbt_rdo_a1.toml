include = "signoff/sbt_rdo.limits.toml"

# Revision A1, a metal-only change on the routed A0 top, which places the A1
# lanes. The design holds the patched tree's sources and bench, and a0 names the
# folder of the A0 layout that the change starts from.
design = "build/sbt_rdo_a1/design.json"

# release 1.2 gates each memory clock pin by its port's enable: workload power
# at most 80 mW with the four lanes, an estimate on the abstract memory models
[[goal]]
figure = "power_mw"
max = 80

# release 1.1 recovers the top's area: its die at most 75,000 um2, 6% under
# release 1.0, with the lanes unchanged
[[goal]]
figure = "die_area_um2"
max = 75000

[vars]
a0 = "build/sbt_rdo"
lane = "build/sbt_lane_a1"

[files]
synth = "build/sbt_rdo_a1/synth/1_synth.v"
def = "build/sbt_rdo_a1/6_final.def"
gds = "build/sbt_rdo_a1/6_final.gds"

# Spares are rewired in metal alone, so every cell keeps its place, the layers
# below M1 stay as drawn and the clock tree, pins and outline are those of A0.
[frozen]
start = "$a0/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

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
sdc = ["constraints/sbt_rdo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbt_rdo_shift.sdc"]

# Chains 0 to 31 pass through the top from its scan inputs to the lanes' own
# chains. In the functional mode their setup is false-pathed, since with
# scan_en at 0 no flip-flop captures a scan input, so the crossing check takes
# them as asynchronous inputs; they carry no functional data in that mode.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan data into the lanes' chains, unused while scan_en is 0 (setup false path of the functional mode, proved by the functional-mode equivalence)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and stitched by location after the first global placement"

# the A1 lane, whose own run on the same GDS must pass
[[macro]]
name = "sbt_lane"
lef = "$lane/sbt_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/sbt_lane_slow.lib", typical = "$lane/sbt_lane_typical.lib", fast = "$lane/sbt_lane_fast.lib" }

[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["macros/fakeregfile_64x64.sv"]
