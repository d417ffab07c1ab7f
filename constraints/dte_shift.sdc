# Scan shift mode of dte_top at 100 MHz (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name cxl_clk -period 10000 [get_ports cxl_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk cxl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cxl_clk}]

# Scan enable
# Asynchronous to both shift clocks. The tester changes it with both clocks stopped, after the last
# shift pulse and after the capture pulse, so it has no hold relation to either clock. Its network
# to every scan flop and to the test enables of the root clock gates is bounded from the pin, as
# the reset pins are, by the specification's bound for an asynchronous input. That is well inside
# the 7.5 ns that the tester's 10 ns period leaves after the 2.5 ns port budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
# No hold relation to either clock, as above.
set_false_path -hold -from [get_ports scan_en]

source [file join [file dirname [info script]] dte_common.sdc]

set core_outside [at_mean_arrival core_clk]
set cxl_outside [at_mean_arrival cxl_clk]

# Tester budget on every port
# Chain 15 and the host observe port belong to cxl_clk, every other port but scan_en to core_clk.
set core_in {}
set cxl_in {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {core_clk cxl_clk core_rst_n cxl_rst_n scan_en}} continue
    if {[string match host_* $name] || $name eq "scan_in\[15\]"} {
        lappend cxl_in $port
    } else {
        lappend core_in $port
    }
}
set core_out {}
foreach port [all_outputs] {
    if {[get_full_name $port] ne "scan_out\[15\]"} { lappend core_out $port }
}
set_input_delay {*}$core_outside -max 2500 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 2500 $core_out
set_output_delay {*}$core_outside -min 0 $core_out
set_input_delay {*}$cxl_outside -max 2500 $cxl_in
set_input_delay {*}$cxl_outside -min 0 $cxl_in
set_output_delay {*}$cxl_outside -max 2500 [get_ports {scan_out[15]}]
set_output_delay {*}$cxl_outside -min 0 [get_ports {scan_out[15]}]
