# Leakage recovery on a routed 1.1 database: threshold voltage swaps in place, by setup slack at SS
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/cell_classes.tcl
set base_dir $::env(RECOVER_BASE_DIR)
set step $::env(RECOVER_STEP)
file mkdir $results/reports

# One corner a session, as sign-off times it: with both loaded, the port budgets that follow the
# tree take a mixed clock arrival. The swaps are chosen at SS, then checked for hold at FF.
set corner [dict get {swap slow hold fast report_slow slow report_fast fast} $step]
set database_dir [expr {[string match report_* $step] ? $results : $base_dir}]
set_thread_count $threads
foreach lib [concat [expr {$corner eq "slow" ? $libs : $fast_libs}] $macro_libs] {
  read_liberty $lib
}
read_db $database_dir/6_final.odb
guard_read_sdc $sdc_file
source $rc_script
read_spef $database_dir/6_final.spef
read_tree_constraints

set block [ord::get_db_block]
set classes [classify_cells]
set kept_classes {clock synchronizer spare eco_path}
set verbose [expr {[info exists ::env(RECOVER_VERBOSE)] && $::env(RECOVER_VERBOSE)}]

# Endpoint slack
# An endpoint may end paths of two groups (its clock, and a crossing's max delay): the worst counts.
# A swap may take an endpoint down to the guard band, and never below its own slack before the
# recovery where that was already lower.
proc endpoint_slacks {delay} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -sort_by_slack] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
      dict set slacks $endpoint $slack
    }
  }
  return $slacks
}

proc write_slacks {slacks file} {
  set output [open $file w]
  dict for {endpoint slack} $slacks {
    puts $output "$endpoint\t[format %.2f $slack]"
  }
  close $output
}

# Figures of the recovered layout, one corner a session, in the lines of the stage reports
if {[string match report_* $step]} {
  set report [open $results/reports/final.rpt a]
  foreach side {setup hold} {
    set delay [expr {$side eq "setup" ? "max" : "min"}]
    with_output_to_variable text { report_worst_slack -$delay -digits 2 }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> worst]} {
      error "no worst slack in: $text"
    }
    with_output_to_variable text { report_tns -$delay -digits 2 }
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> total]} {
      error "no total negative slack in: $text"
    }
    puts $report [format "%s %s wns %.1f tns %.1f" $corner $side $worst $total]
  }
  close $report
  if {$corner eq "slow"} {
    write_slacks [endpoint_slacks max] $results/reports/setup_final.tsv
  }
  exit
}

set setup_before [endpoint_slacks max]
set hold_before [endpoint_slacks min]
write_slacks $setup_before $results/reports/setup_before_$corner.tsv
write_slacks $hold_before $results/reports/hold_before_$corner.tsv

proc setup_floor {endpoint} {
  if {[dict exists $::setup_before $endpoint]} {
    return [expr {min($::recover_guard, [dict get $::setup_before $endpoint] - $::recover_setup_drift)}]
  }
  return $::recover_guard
}

proc hold_floor {endpoint} {
  if {[dict exists $::hold_before $endpoint]} {
    return [expr {min($::hold_margin, [dict get $::hold_before $endpoint]) - $::recover_hold_drift}]
  }
  return [expr {$::hold_margin - $::recover_hold_drift}]
}

# Swaps
set original [dict create]
set swapped [dict create]

proc swap {name vt} {
  set inst [[ord::get_db_block] findInst $name]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $::original $name]} {
    dict set ::original $name $master_name
  }
  replace_cell [get_cells $name] [cell_flavour $master_name $vt]
  dict set ::swapped $name $vt
}

proc step_back {name} {
  set inst [[ord::get_db_block] findInst $name]
  set master_name [[$inst getMaster] getName]
  set from [dict get $::original $name]
  set vt [cell_vt $master_name]
  set lower [lindex $::vt_order [expr {[lsearch $::vt_order $vt] - 1}]]
  replace_cell [get_cells $name] [cell_flavour $master_name $lower]
  if {[cell_vt $from] eq $lower} {
    dict unset ::swapped $name
    dict unset ::original $name
  } else {
    dict set ::swapped $name $lower
  }
}

# Swapped cells that can explain a failing path: its own cells first. Where none of those was
# swapped, the loads on its nets and the flops on its launch and capture clock leaves, whose pin
# capacitance changed under the frozen tree.
# The record of swaps is keyed by the database's names, which escape brackets, while the timer's
# names do not. With recover_db_names at 0 (900 MHz, as released) the timer's name is looked up
# as it is, so a cell whose name holds a bracket never explains a path; 1 escapes the brackets as
# the database does.
proc swap_key {inst} {
  if {$::recover_db_names} {
    return [string map {\[ \\[ \] \\]} [get_full_name $inst]]
  }
  return [get_full_name $inst]
}

proc add_swapped {cells_name pin} {
  upvar $cells_name cells
  if {[catch {get_property $pin instance} inst] || $inst eq ""} return
  set name [swap_key $inst]
  if {[dict exists $::swapped $name]} {
    dict set cells $name 1
  }
}

proc path_cells {path_end} {
  set cells [dict create]
  set drivers {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    add_swapped cells $pin
    if {[get_property $pin direction] eq "output"} {
      lappend drivers $pin
    }
  }
  add_swapped cells [get_property $path_end endpoint]
  if {[dict size $cells] > 0} {
    return [dict keys $cells]
  }
  foreach driver $drivers {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver]] {
      add_swapped cells $load
    }
  }
  foreach end_pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if {[catch {get_property $end_pin instance} inst] || $inst eq ""} continue
    foreach clock_pin [get_pins -quiet -of_objects $inst -filter "is_register_clock == 1"] {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $clock_pin]] {
        add_swapped cells $load
      }
    }
  }
  if {[dict size $cells] > 0 || $::recover_side_depth == 0} {
    return [dict keys $cells]
  }
  # Still none: a gate's output slew is the worst over all its inputs, so a slower cell that drives
  # a side input of a gate on the path, or lies up to recover_side_depth gates behind one, lengthens
  # the path's next delays too.
  set front {}
  foreach driver $drivers {
    if {[catch {get_property $driver instance} inst] || $inst eq ""} continue
    lappend front $inst
  }
  set seen [dict create]
  for {set depth 1} {$depth <= $::recover_side_depth && [llength $front] > 0} {incr depth} {
    set next {}
    foreach inst $front {
      foreach input [get_pins -quiet -of_objects $inst -filter "direction == input"] {
        foreach source [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
          if {[catch {get_property $source instance} owner] || $owner eq ""} continue
          set name [get_full_name $owner]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          add_swapped cells $source
          lappend next $owner
        }
      }
    }
    set front $next
  }
  return [dict keys $cells]
}

# A round steps back the swapped cells of the worst path below its floor at each endpoint. Where
# tens of paths meet near the worst at one endpoint, stepping back one path a round does not
# settle it, so from round recover_narrow_rounds on every path under the floor to a failing
# endpoint steps back.
proc failing_cells {delay wide} {
  set cells [dict create]
  set floor_proc [expr {$delay eq "max" ? "setup_floor" : "hold_floor"}]
  set limit [expr {$delay eq "max" ? $::recover_guard : $::hold_margin}]
  set count 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                      -unique_paths_to_endpoint -slack_max $limit] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set floor [$floor_proc $endpoint]
    if {[get_property $path_end slack] >= $floor} continue
    incr count
    if {$::verbose} {
      puts [format "  %s %s slack %.2f floor %.2f" $delay $endpoint [get_property $path_end slack] $floor]
    }
    set path_ends [list $path_end]
    if {$wide} {
      set path_ends [find_timing_paths -path_delay $delay -to [get_property $path_end endpoint] \
                       -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint -slack_max $floor]
    }
    foreach path_end $path_ends {
      if {[get_property $path_end slack] >= $floor} continue
      foreach name [path_cells $path_end] {
        dict set cells $name 1
      }
    }
  }
  return [list $count [dict keys $cells]]
}

# Slew and capacitance limits: a slower cell drives its net with a longer slew, so a violation
# steps back the swapped drivers of the net and the swapped cell that owns the pin.
proc limit_cells {} {
  set cells [dict create]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      error "cannot find pin $pin_name of a limit violation"
    }
    set owners {}
    if {[get_property $pin is_port] == 0} {
      lappend owners [swap_key [get_property $pin instance]]
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend owners [swap_key [get_property $driver instance]]
    }
    foreach name $owners {
      if {[dict exists $::swapped $name]} {
        dict set cells $name 1
      }
    }
  }
  return [dict keys $cells]
}

# Undo swaps on failing paths, one step at a time, until every endpoint is back above its floor
proc settle {label} {
  set round 0
  while 1 {
    incr round
    set wide [expr {$round >= $::recover_narrow_rounds}]
    lassign [failing_cells max $wide] setup_failing setup_cells
    lassign [failing_cells min $wide] hold_failing hold_cells
    set cells [lsort -unique [concat $setup_cells $hold_cells [limit_cells]]]
    puts [format "%s round %d: %d setup and %d hold endpoints below the floor, %d cells step back" \
            $label $round $setup_failing $hold_failing [llength $cells]]
    if {[llength $cells] == 0} {
      if {$setup_failing + $hold_failing > 0} {
        if {$::verbose} {
          set shown 0
          foreach path_end [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 \
                              -unique_paths_to_endpoint -slack_max $::recover_guard] {
            report_checks -path_delay max -to [get_property $path_end endpoint] -format full_clock_expanded \
              -fields {slew cap input_pins fanout} -digits 2
          }
          set output [open $::results/reports/swaps_unsettled.tsv w]
          dict for {name vt} $::swapped {
            puts $output "$name\t[[[[ord::get_db_block] findInst $name] getMaster] getName]"
          }
          close $output
        }
        error "$label: endpoints below the floor on paths with no swapped cell"
      }
      return
    }
    foreach name $cells {
      step_back $name
    }
    if {$round > 40} {
      error "$label: no convergence after 40 rounds"
    }
  }
}

if {$step eq "swap"} {
  # Candidates
  set candidates {}
  dict for {name class} $classes {
    if {$class in $kept_classes} continue
    set vt [cell_vt [[[$block findInst $name] getMaster] getName]]
    if {$vt ne "R"} {
      lappend candidates $name
    }
  }
  puts "recover: [llength $candidates] candidate cells below RVT, guard band $recover_guard ps"

  # Bulk passes
  # Cells with a wide slack go straight to RVT, the widest first, and each pass settles before the
  # next one narrows the window.
  foreach window $recover_windows {
    set batch {}
    foreach name $candidates {
      if {[dict exists $swapped $name] || [cell_vt [[[$block findInst $name] getMaster] getName]] eq "R"} continue
      if {[cell_setup_slack $name] >= $window} {
        lappend batch $name
      }
    }
    foreach name $batch {
      swap $name R
    }
    puts "recover: window $window ps, [llength $batch] cells to RVT"
    settle "window $window"
  }

  # Single cells
  # What is left goes one cell at a time, in order of leakage saved per ps of slack used, to RVT or
  # else to LVT, and stays only if its paths keep the guard band.
  proc cell_leakage {name} {
    return [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_corner]] 2]
  }

  set trials {}
  foreach name $candidates {
    set vt [cell_vt [[[$block findInst $name] getMaster] getName]]
    if {$vt eq "R"} continue
    set slack [cell_setup_slack $name]
    if {$slack < $recover_guard} continue
    set leakage [cell_leakage $name]
    swap $name R
    set used [expr {max(0.1, $slack - [cell_setup_slack $name])}]
    set saved [expr {$leakage - [cell_leakage $name]}]
    step_back $name
    while {[dict exists $swapped $name]} {
      step_back $name
    }
    lappend trials [list $name [expr {$saved / $used}]]
  }
  set accepted 0
  foreach trial [lsort -real -decreasing -index 1 $trials] {
    set name [lindex $trial 0]
    foreach vt {R L} {
      set current [cell_vt [[[$block findInst $name] getMaster] getName]]
      if {[lsearch $vt_order $vt] <= [lsearch $vt_order $current]} continue
      swap $name $vt
      set ok [expr {[cell_setup_slack $name] >= $recover_guard}]
      if {$ok} {
        incr accepted
        break
      }
      step_back $name
      if {$vt eq "R" && [dict exists $swapped $name]} {
        step_back $name
      }
    }
  }
  puts "recover: [llength $trials] single trials, $accepted cells swapped"
  settle "single cells"

  set output [open $results/reports/swaps.tsv w]
  foreach name [lsort [dict keys $swapped]] {
    puts $output "$name\t[[[$block findInst $name] getMaster] getName]"
  }
  close $output
  write_slacks [endpoint_slacks max] $results/reports/setup_after.tsv
  puts "recover: [dict size $swapped] cells swapped at SS"
  exit
}

# Hold at FF
# The swaps of the SS session go in again, and any that takes a path below its hold floor steps back.
set input [open $results/reports/swaps.tsv]
set count 0
while {[gets $input line] >= 0} {
  lassign [split $line \t] name master_name
  if {[$block findInst $name] eq "NULL" || ![dict exists $classes $name]} {
    error "swap record names $name, which is no candidate cell of the database"
  }
  swap $name [cell_vt $master_name]
  incr count
}
close $input
if {$count == 0} {
  error "no swaps in $results/reports/swaps.tsv"
}
settle "hold at FF"

# Records
set output [open $results/reports/resized.tsv w]
puts $output "cell\tclass\tfrom\tto"
foreach name [lsort [dict keys $swapped]] {
  puts $output "$name\t[dict get $classes $name]\t[dict get $original $name]\t[[[$block findInst $name] getMaster] getName]"
}
close $output
write_slacks [endpoint_slacks min] $results/reports/hold_after.tsv
puts "recover: [dict size $swapped] cells resized"

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
