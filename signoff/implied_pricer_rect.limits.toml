# Sign-off limits of the implied pricer's rectangular derivative, from its specification.
# One flat level: the L block's function, clocks, modes and port prefixes on a rectangle
# with the decoder on its east edge.

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the first estimate of 50,000 instances; 84,772 synthesized at LEG_SLOTS 20

[limits]
ir_drop_pct = 2.0              # static drop per rail

[timing]
max_delay_ns = 1.2412          # longest bound on a clock-domain crossing or an asynchronous input: one core period

[power]
macro_mw.fakeram7_128x64 = 3.0 # each ladder SRAM at full access

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power only

# Clocks. The first entry that matches binds, so each carries its modes.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.2412             # 805.66 MHz
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "clk_fabric"
modes = ["func"]
period_ns = 2.5                # 400 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.037]

# Port budgets, counted from the mean clock arrival at the registers.
[[timing.port]]
name = "upd_*"                 # market-data decoder, which abuts
modes = ["func"]
input_ns = [0.0, 0.435]
output_ns = [0.0, 0.435]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "imp_*"                 # trigger block
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"                 # AHB-Lite on the fabric clock
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "*"                     # scan, resets and clocks in functional mode
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "*"                     # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# Throughput and latency, from the bench's FIGURE lines.
[[goal]]
figure = "bench_level_interval_cycles"
max = 3

[[goal]]
figure = "bench_update_interval_cycles"
max = 16

[[goal]]
figure = "bench_top_latency_cycles"
max = 24

# Outline: a rectangle of at most the L block's own area, 34,590.8 um2 (release 4.0's LEF)
[[goal]]
figure = "die_area_um2"
max = 34590.8
