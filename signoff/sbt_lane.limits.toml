kind = "block"
kit = "asap7"

# twice the estimate of 26,000 cells per lane
cells = 52000

[limits]
# half of the 2% drop per rail, the top taking the rest
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeram7_64x256 = 0.7
fakeregfile_128x64 = 0.4
fakeregfile_64x64 = 0.4

# core clock, 1.125 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline at 56% utilization of the frozen RTL's placed cells, spares and macros
# (86.40 x 172.26 um holds 56.8%, so 56% gives about 15,100 um2)
[[goal]]
figure = "die_area_um2"
max = 15100
