kind = "block"
kit = "asap7"

# twice the estimate of 14,000 cells at the top
cells = 28000

[limits]
# half of the 2% drop per rail, the lane taking the rest
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram_256x128 = 1.0
fakeregfile_128x64 = 0.4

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

# CU stream, west edge
[[timing.port]]
name = ["cu_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# result record, east edge, adjacent mode decision
[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# level stream, east edge, distant entropy coder
[[timing.port]]
name = ["lvl_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# clock, reset and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# candidates of a 16x16 CU, scaled to 8 multipliers per engine
[[goal]]
figure = "cu16_cycles_at_8"
value = "bench_cu16_cycles * bench_multipliers / 8"
max = 640

# four lanes at their 56% outline in a row with channels, the CU-buffer and
# output columns and the spine (422.93 x 188.46 um with the lanes at 56.8%)
[[goal]]
figure = "die_area_um2"
max = 80800
