# Shared by both modes: drivers, loads, derates and the asynchronous paths

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macro derates
# The SRAM views are characterized at 0.7 V and 25 C only. At the slow corner the kit's own cells are
# 1.4 to 1.5 times slower than typical, so the macros' late arcs get 1.45 there (about 316 ps read and
# 73 ps setup on fakeram_256x128) and 1.10 at the other corners. Early arcs get the usual 10%.
set corner_role slow
if {[info exists ::SIGNOFF_ROLE]} {
    set corner_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
}
set macro_late [expr {$corner_role eq "slow" ? 1.45 : 1.10}]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram_* || ref_name =~ fakeregfile_*"]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late $macro_late -cell_delay $macros
set_timing_derate -late $macro_late -cell_check $macros

# Clock-domain crossings
# Every path between the clocks ends in a dte_sync first stage or in a FIFO word that is read only
# after its Gray pointer has been synchronized. The bound of 1.0 ns, the specification's limit,
# keeps the pointer bits within one destination period of each other. Where a layout flow leaves
# scan_en free, its paths to the cxl_clk flops fall under the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cxl_clk]
# Same bound in the other direction (FIFO words, write pointer, overflow count, cxl reset state).
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cxl_clk] -to [get_clocks core_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cxl_clk]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks cxl_clk] -to [get_clocks core_clk]

# Reset pins
# Both resets are asserted asynchronously at the pins and reach only dte_reset_sync, whose first
# flop samples the pin. They get the crossing bound instead of a port budget.
set reset_pins [get_ports {core_rst_n cxl_rst_n}]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins
# Asynchronous pins have no hold relation to either clock.
set_false_path -hold -from $reset_pins
