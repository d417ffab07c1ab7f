# Synthesis of dte_top at the slow corner; tools/tools.mk passes the settings as NAME=VALUE words

array set opt {
    TOP dte_top
    OUT build/syn
    THREADS 4
    PARAMS {}
    SDC constraints/dte_func.sdc
    LEAK_PRICE 0.04
}
foreach word $argv {
    if {![regexp {^([A-Z_]+)=(.*)$} $word -> key value]} { error "synth.tcl: expected NAME=VALUE, got '$word'" }
    set opt($key) $value
}
foreach key {PLATFORM LIBS RTL} {
    if {![info exists opt($key)]} { error "synth.tcl: $key is not given" }
}
file mkdir $opt(OUT)
set_thread_count $opt(THREADS)

# Libraries
# The list comes in read order from the make include. Its first file sets the units (ps, fF).
foreach lib $opt(LIBS) {
    read_liberty $lib
}

# Barred cells
# DFFHQx4 and the other flops below have no scan twin, so the scan swap (DFFHQN to SDFH) could not
# reach them. The fractional drives are barred as in the platform's own flow.
# A metal-only change maps onto the spare cells' masters alone (USE_ONLY), every other cell barred.
if {[info exists opt(USE_ONLY)] && $opt(USE_ONLY) ne {}} {
    set_dont_use *
    unset_dont_use $opt(USE_ONLY)
} else {
    set_dont_use {
        DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R DFFLQN*_ASAP7_75t_R DFFASRHQNx1_ASAP7_75t_R
        DHLx*_ASAP7_75t_R DLLx*_ASAP7_75t_R SDF*_ASAP7_75t_R
        *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    }
}

# Layout estimate
set lef_dir $opt(PLATFORM)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeregfile_128x64.lef
flow_source $opt(PLATFORM)/setRC.tcl

# The price on leakage steers logic between SLVT and LVT. Raise it if the SLVT share nears its cap.
set_layout_estimate -figures [list leak_price $opt(LEAK_PRICE)]

# Design
# Arrays are read as plain registers and wires. Under the default reading, the banks' small
# combinational arrays indexed at run time were taken for memories, and their reads became long
# multiplexer chains (about 106,000 cells and 2.3 ns late, against 61,000 cells and met).
set rtl_args [list -top $opt(TOP) -arrays registers]
foreach param $opt(PARAMS) {
    lappend rtl_args -parameter $param
}
read_rtl {*}$rtl_args {*}$opt(RTL)

# Registers
# Registers pair by name with the RTL and store its polarity, so that the equivalence check and the
# sign-off RTL comparison find every one. Constant and equal registers stay too.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates stay as the RTL places them, including any that is always enabled.
link_design
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
read_sdc -read_dir /opt/signoff $opt(SDC)

# Build
# Without -provable the equivalence check ran out of its budget on the filters' bank arithmetic
# and the host range check. With it the proof takes seconds, for about 2% more cells.
synthesize -provable -stages $opt(OUT)/stages
write_netlist $opt(OUT)/$opt(TOP).v

# Reports
report_results > $opt(OUT)/results.rpt
report_checks -path_count 20 > $opt(OUT)/paths.rpt
report_estimate -path_count 4 > $opt(OUT)/estimate.rpt
report_cell_usage > $opt(OUT)/cell_usage.rpt
report_self_check > $opt(OUT)/self_check.rpt
write_register_record $opt(OUT)/registers.tsv

# Cell counts by flavor
set total 0
set logic 0
array set flavor_count {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor]} continue
    incr total
    incr flavor_count($flavor)
    if {[get_property $cell is_buffer] || [string match TIE* $master]} continue
    incr logic
}
set counts [open $opt(OUT)/counts.txt w]
puts $counts "cells $total"
puts $counts "cells_without_buffers_ties $logic"
puts $counts "clock_gates [llength $clock_gates]"
foreach flavor {R L SL} {
    puts $counts [format "flavor_%s %d %.1f%%" $flavor $flavor_count($flavor) [expr {100.0 * $flavor_count($flavor) / max($total, 1)}]]
}
close $counts
