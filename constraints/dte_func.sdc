# Functional mode of dte_top (times in ps, loads in fF)
source /opt/signoff/sdc.tcl

# Clocks
# The 1 GHz grade sets core_clk_period to 1000 before it reads this file (dte_1g_func.sdc); every
# other constraint is the same for both grades.
if {![info exists core_clk_period]} {
    set core_clk_period 1111
}
create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name cxl_clk -period 1250 [get_ports cxl_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk cxl_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cxl_clk}]

# Scan enable
# Held low, because the parent ties scan_en low in mission mode. That also keeps the root clock
# gates' test enables off. The 900 MHz layout flow sets SCAN_EN_FREE to 1 and times scan_en as a
# core input instead, so that the scan paths get hold repair and its network meets the functional
# budget. The 1 GHz layout flow sets it to "bound": scan_en is then timed as the shift mode times it
# (dte_shift.sdc), bounded at 1.0 ns from the pin with no hold relation, and spends no repair on
# shift paths at speed, which sign-off never times (Specification, 1 GHz speed grade).
set scan_en_timing held
if {[info exists ::env(SCAN_EN_FREE)]} {
    if {$::env(SCAN_EN_FREE) eq "bound"} {
        set scan_en_timing bound
    } elseif {$::env(SCAN_EN_FREE)} {
        set scan_en_timing free
    }
}
if {$scan_en_timing eq "held"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$scan_en_timing eq "bound"} {
    set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}

source [file join [file dirname [info script]] dte_common.sdc]

set core_outside [at_mean_arrival core_clk]
set cxl_outside [at_mean_arrival cxl_clk]

# Device write observe and AXI4 read master (south)
set south_in [get_ports {dev_* m_axi_*} -filter "direction == input"]
set south_out [get_ports {dev_* m_axi_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 400 $south_in
set_input_delay {*}$core_outside -min 0 $south_in
set_output_delay {*}$core_outside -max 400 $south_out
set_output_delay {*}$core_outside -min 0 $south_out

# Back-invalidate recall (north, core)
set recall_in [get_ports bi_* -filter "direction == input"]
set recall_out [get_ports bi_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 500 $recall_in
set_input_delay {*}$core_outside -min 0 $recall_in
set_output_delay {*}$core_outside -max 500 $recall_out
set_output_delay {*}$core_outside -min 0 $recall_out

# Host write observe (north, cxl)
set host_in [get_ports host_*]
set_input_delay {*}$cxl_outside -max 450 $host_in
set_input_delay {*}$cxl_outside -min 0 $host_in

# Copy stream and command port (east)
set east_in [get_ports {cs_* cmd_*} -filter "direction == input"]
set east_out [get_ports {cs_* cmd_*} -filter "direction == output"]
set_input_delay {*}$core_outside -max 450 $east_in
set_input_delay {*}$core_outside -min 0 $east_in
set_output_delay {*}$core_outside -max 450 $east_out
set_output_delay {*}$core_outside -min 0 $east_out

# Scan ports (west)
# Chain 15 holds the cxl_clk flops and chains 0 to 14 the core_clk flops.
set scan_core_in {}
if {$scan_en_timing ne "bound"} {
    set scan_core_in [get_ports scan_en]
}
set scan_core_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_in {*}[get_ports "scan_in\[$chain\]"]
    lappend scan_core_out {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 500 $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max 500 $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$cxl_outside -max 500 [get_ports {scan_in[15]}]
set_input_delay {*}$cxl_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$cxl_outside -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$cxl_outside -min 0 [get_ports {scan_out[15]}]
