# Leakage and setup slack of a routed layout by cell class and threshold voltage, at one corner
# Environment: LEAKAGE_DB, LEAKAGE_SPEF, LEAKAGE_CORNER (SS or TT), LEAKAGE_RESULT
source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow cell_classes.tcl]

foreach name {LEAKAGE_DB LEAKAGE_SPEF LEAKAGE_CORNER LEAKAGE_RESULT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(LEAKAGE_CORNER)
if {$corner ni {SS TT}} {
  error "LEAKAGE_CORNER must be SS or TT, not $corner"
}

# Kit views of the corner, every flavour. The SRAMs have one view for all corners.
set_thread_count $threads
foreach lib $libs {
  set lib [string map [list _SS_ _${corner}_] $lib]
  if {![file exists $lib]} {
    error "no $corner view $lib"
  }
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_db $::env(LEAKAGE_DB)
guard_read_sdc $sdc_file
read_spef $::env(LEAKAGE_SPEF)
read_tree_constraints

# By class and flavour
set classes [classify_cells]
set sta_corner [sta::cmd_corner]
set rows [dict create]
set total 0.0
dict for {name class} $classes {
  set vt [cell_vt [get_property [get_cells $name] ref_name]]
  set leakage [lindex [sta::instance_power [sta::find_instance $name] $sta_corner] 2]
  set slack [cell_setup_slack $name]
  set key "$class $vt"
  if {![dict exists $rows $key]} {
    dict set rows $key {0 0.0 1e9 0}
  }
  lassign [dict get $rows $key] cells sum worst tight
  incr cells
  set sum [expr {$sum + $leakage}]
  set worst [expr {min($worst, $slack)}]
  if {$slack < 50.0} {
    incr tight
  }
  dict set rows $key [list $cells $sum $worst $tight]
  set total [expr {$total + $leakage}]
}

# The power report's groups must give the same total, so that no cell escapes the classes
with_output_to_variable power_json { report_power -format json -digits 9 }
set groups 0.0
foreach group {Sequential Combinational Clock} {
  if {![regexp [format {"%s":\s*\{[^\}]*"leakage":\s*([-+0-9.eE]+)} $group] $power_json -> value]} {
    error "no leakage of the $group group in the power report"
  }
  set groups [expr {$groups + $value}]
}
if {abs($groups - $total) > 1e-3 * $groups} {
  error [format "class total %.6g W differs from the power report's %.6g W" $total $groups]
}

# Endpoints near zero setup slack
set near_slacks [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint -slack_max 30] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $near_slacks $endpoint] || $slack < [dict get $near_slacks $endpoint]} {
    dict set near_slacks $endpoint $slack
  }
}
set near {0 0 0}
dict for {endpoint slack} $near_slacks {
  foreach limit {10 20 30} index {0 1 2} {
    if {$slack < $limit} {
      lset near $index [expr {[lindex $near $index] + 1}]
    }
  }
}
with_output_to_variable worst_text { report_worst_slack -max -digits 2 }
if {![regexp {worst slack( max)?\s+(-?[0-9.]+)} $worst_text -> side worst_setup]} {
  error "no worst slack in: $worst_text"
}

set output [open $::env(LEAKAGE_RESULT) w]
puts $output "class\tvt\tcells\tleakage_uw\tworst_slack_ps\tcells_below_50ps"
foreach key [lsort [dict keys $rows]] {
  lassign [dict get $rows $key] cells sum worst tight
  lassign $key class vt
  puts $output [format "%s\t%s\t%d\t%.4f\t%.1f\t%d" $class $vt $cells [expr {$sum * 1e6}] $worst $tight]
}
puts $output [format "total\t-\t%d\t%.4f\t%.1f\t-" [dict size $classes] [expr {$total * 1e6}] $worst_setup]
puts $output [format "endpoints_below\t10ps %d\t20ps %d\t30ps %d" {*}$near]
puts $output "corner\t$corner"
close $output
puts [format "leakage %s %.2f uW in %d cells, worst setup %s ps" $corner [expr {$total * 1e6}] [dict size $classes] $worst_setup]
