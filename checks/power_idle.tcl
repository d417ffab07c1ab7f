# Power of the final netlist over one activity window, at one corner
# Environment: POWER_LIBS, POWER_CORNER, POWER_NETLIST, POWER_SDC, POWER_SPEF, POWER_VCD, POWER_SCOPE,
# POWER_FROM_NS, POWER_TO_NS, POWER_RESULT

foreach name {POWER_LIBS POWER_CORNER POWER_NETLIST POWER_SDC POWER_SPEF POWER_VCD POWER_SCOPE POWER_FROM_NS
  POWER_TO_NS POWER_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
foreach name {POWER_NETLIST POWER_SDC POWER_SPEF POWER_VCD} {
  if {![file exists $::env($name)]} {
    error "$name: no file $::env($name)"
  }
}

# Design and parasitics
# A view named for another corner would mix corners in one result, so it stops the run. Views
# without a corner in their name (the SRAMs') serve every corner.
set corner $::env(POWER_CORNER)
foreach lib $::env(POWER_LIBS) {
  if {[regexp {_(SS|TT|FF)_} [file tail $lib] -> lib_corner] && $lib_corner ne $corner} {
    error "[file tail $lib] is a view of corner $lib_corner, and the run is at $corner"
  }
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design dte_top
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# Activity
# The dump holds the top's nets only, so -nets gives each pin the activity of its net.
set begin [expr {round($::env(POWER_FROM_NS) * 1000)}]
set end [expr {round($::env(POWER_TO_NS) * 1000)}]
read_vcd -nets -scope $::env(POWER_SCOPE) -begin_time $begin -end_time $end $::env(POWER_VCD)

with_output_to_variable annotation_text { report_activity_annotation }
puts $annotation_text
set pins_total 0
set pins_annotated 0
set sources 0
foreach line [split $annotation_text "\n"] {
  if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    incr sources
    incr pins_total $count
    if {$source eq "vcd"} {
      set pins_annotated $count
    }
  }
}
if {$sources == 0} {
  error "no pin counts in the activity annotation report"
}

with_output_to_variable parasitic_text { report_parasitic_annotation }
puts $parasitic_text
if {![regexp {Found (\d+) unannotated drivers} $parasitic_text -> unparasitic]} {
  error "no driver count in the parasitic annotation report"
}

# Power by group
with_output_to_variable power_json { report_power -format json -digits 6 }
report_power
report_power -instances [get_cells * -filter {ref_name !~ fake*}] -highest_power_instances 20

set result [open $::env(POWER_RESULT).part w]
foreach group {Sequential Combinational Clock Macro} {
  if {![regexp [format {"%s":\s*\{([^\}]*)\}} $group] $power_json -> body]} {
    error "no $group group in the power report"
  }
  foreach part {internal switching leakage} {
    if {![regexp [format {"%s":\s*([-+0-9.eE]+)} $part] $body -> value]} {
      error "no $part power of the $group group"
    }
    puts $result "${group}_$part $value"
  }
}
puts $result "corner $corner"
set memories {}
foreach memory [get_cells * -filter is_memory] {
  dict incr memories [get_property $memory ref_name]
}
foreach master [lsort [dict keys $memories]] {
  puts $result "instances_$master [dict get $memories $master]"
}
puts $result "pins_annotated $pins_annotated"
puts $result "pins_total $pins_total"
puts $result "drivers_unparasitic $unparasitic"
puts $result "nets [llength [get_nets *]]"
puts $result "duration_ns [expr {($end - $begin) / 1000.0}]"
close $result
file rename -force $::env(POWER_RESULT).part $::env(POWER_RESULT)
