# Dirty-page tracking and checkpoint engine: the specification's limits.
# Targets at SS (0.63 V, 100 C) with 5% OCV, hold also at FF.
kind = "block"
kit = "asap7"

# Planned 48,000 standard cells; a ceiling at twice the estimate.
cells = 96000

[limits]
ir_drop_pct = 2.0

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input.
max_delay_ns = 1.0

# Clocks by mode. The first entry that matches binds.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "cxl_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# South edge: HBM channel controller.
[[timing.port]]
name = "dev_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# North edge: coherence agent (core) and host observe (cxl).
[[timing.port]]
name = "bi_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# East edge: migration DMA.
[[timing.port]]
name = "cs_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clocks, resets and scan ports in the functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port during scan shift at 100 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated SRAM loads for power and IR drop.
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 4.0 }

# Throughput from the workload run of the testbench.
[[goal]]
figure = "bench_log_rate_pct"
min = 99.0

[[goal]]
figure = "bench_copy_rate_pct"
min = 95.0

# The copy rate again while both ports log one write a cycle on spread pages.
[[goal]]
figure = "bench_load_copy_rate_pct"
min = 95.0

# Outline at RTL freeze: 52% starting utilization, core 278.1 x 186.8 um, die 282.4 x 191.2 um.
[[goal]]
figure = "die_area_um2"
max = 54000.0
