# Leopon-HRU limits of the 1.5 GHz grade, from the specification
kind = "block"
kit = "asap7"
cells = 170000                 # twice the planned 85,000

# static drop on each rail
[limits]
ir_drop_pct = 2.5

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power taken for the drop, 3 mW at 1.41 GHz scaled to 1.5 GHz
[power]
macro_mw.fakeram7_256x256 = 3.2

# core clock of the grade, SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

# APB clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# pixel interfaces, adjacent neighbors with their 1.41 GHz budgets
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# 3.0 Gpixel/s at 1.5 GHz
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.986

# window's last pixel in to center result out
[[goal]]
figure = "bench_latency_cycles"
max = 36

# the released outline
[[goal]]
figure = "die_area_um2"
max = 67900
