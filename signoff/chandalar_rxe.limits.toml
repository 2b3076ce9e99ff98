kind = "block"
kit = "asap7"
cells = 100000                  # twice the specification's 50,000 placed cells, a ceiling for synthesis

[limits]
ir_drop_pct = 3                 # per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]                         # 3 mW in each SRAM macro
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

# functional clock
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift clock, on the same pin
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# west edge, ingress from the abutting packet pipeline
[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.020, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2

# east edge, AXI4 write port to the host bridge
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.020, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# east edge, atomic request channel
[[timing.port]]
name = "atom_*"
modes = ["func"]
input_ns = [0.020, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# east edge, event channel
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.020, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# north edge, reset
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.020, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# north edge, clock pin
[[timing.port]]
name = "clk_core"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# north edge, scan data, idle in functional mode but timed at the reset's budget
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.500]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.500]
load_ff = 4

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ingress rate in the sustained workload
[[goal]]
figure = "bench_ingress_gbps"
min = 1020

# west pins to W beat at the east pins, without backpressure
[[goal]]
figure = "bench_latency_cycles"
max = 8

# AW no later than the first W beat
[[goal]]
figure = "bench_aw_lag_cycles"
max = 0

# back-to-back completions on one connection
[[goal]]
figure = "bench_completion_interval_cycles"
max = 1

# the outline fixed at RTL freeze: a 2:1 die of 248.292 by 125.28 um, 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 31107
