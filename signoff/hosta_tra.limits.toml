# Hosta-TRA sign-off limits, from the block's requirements
kind = "block"
kit = "asap7"

# planned size: the estimate of 48,000 cells, corrected to 22,000 at the first
# synthesis with 32 coalescing entries (sign-off allows 1.5 times this)
cells = 22000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each active SRAM macro
[power]
macro_mw.fakeram_256x64 = 1.8
macro_mw.fakeram7_256x32 = 1.8

# crossings and asynchronous inputs settle within one core period
[timing]
max_delay_ns = 1.111

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.033]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# west edge, rate updates
[[timing.port]]
name = "upd_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# east edge, allowances
[[timing.port]]
name = "alw_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# north edge, APB and interrupt
[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func", "shift"]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# north edge, scan
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# throughput, from the sustained workload
[[goal]]
figure = "bench_cycles_per_100_updates"
max = 200

[[goal]]
figure = "bench_realloc_cycles"
max = 2600
