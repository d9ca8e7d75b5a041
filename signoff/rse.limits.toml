# Goshenite-RSE report suppression engine: the specification's limits
kind = "block"
kit = "asap7"

# about 50,000 placed cells are planned; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

[timing]
# one core period bounds every crossing and asynchronous input
max_delay_ns = 0.941

# functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# ingress events, west
[[timing.port]]
name = "ig_evt_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# egress events, east
[[timing.port]]
name = "eg_evt_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# reports, south
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AHB-Lite slave, north
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# clocks, resets and test ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained throughput, one event per core cycle combined
[[goal]]
figure = "bench_events_per_kcycle"
min = 1000

# event to report without contention
[[goal]]
figure = "bench_latency_cycles"
max = 13

# outline fixed at RTL freeze: 180.63 x 120.42 um, 1.5:1 at 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 21751.0
max = 21752.0
