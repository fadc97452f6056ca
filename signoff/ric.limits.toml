# Amboseli-RIC sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size about 50,000 cells; the ceiling is twice that
cells = 100000

# core clock 983.04 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.01725
uncertainty_ns = [0.008, 0.030]

# AHB fabric clock 400 MHz
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# front-end input bus
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.410]

# uplink-receiver output bus
[[timing.port]]
name = ["out_*"]
modes = ["func"]
output_ns = [0.0, 0.460]

# AHB-Lite slave
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.125]

# every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[limits]
ir_drop_pct = 2

# signals on M1 to M7, M8 and M9 for power
[routing]
top_layer = "M7"

# SRAM power for IR drop
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeram7_256x32 = 1.5

# one cancelled antenna-sample per cycle
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# antenna sample in to cancelled sample out
[[goal]]
figure = "bench_latency_cycles"
max = 8

# outline fixed at RTL freeze: cells and macros of the frozen netlist at the
# 52% starting utilization, four times as long as wide (442.37 x 114.48 um die)
[[goal]]
figure = "die_area_um2"
max = 50650
