include = "signoff/sbt_rdo.limits.toml"
design = "designs/sbt_rdo.json"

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

# the lane's timing views, one for each corner; an early run may point all three at a placed lane's view
[vars]
lane_slow = "build/sbt_lane/sbt_lane_slow.lib"
lane_typical = "build/sbt_lane/sbt_lane_typical.lib"
lane_fast = "build/sbt_lane/sbt_lane_fast.lib"

[files]
synth = "build/sbt_rdo/1_synth.v"
def = "build/sbt_rdo/6_final.def"
gds = "build/sbt_rdo/6_final.gds"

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

[[macro]]
name = "sbt_lane"
lef = "build/sbt_lane/sbt_lane.lef"
gds = "build/sbt_lane/6_final.gds"
lib = { slow = "$lane_slow", typical = "$lane_typical", fast = "$lane_fast" }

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
