# Stage guards, each stopping the run with an error before the database is written

# Constraints with no unmatched object query
# Every query of the SDC that returns nothing is collected while it is read.
# A query with -quiet is left alone, since its author expects an empty match.
set guard_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc guard_note_query {command code result operation} {
  if {$code == 0 && [llength $result] == 0 && [lsearch -exact $command -quiet] < 0} {
    lappend ::guard_unmatched $command
  }
}

proc guard_read_sdc {file} {
  set ::guard_unmatched {}
  foreach query $::guard_queries {
    trace add execution $query leave guard_note_query
  }
  set failed [catch {read_sdc $file} message options]
  foreach query $::guard_queries {
    trace remove execution $query leave guard_note_query
  }
  if {$failed} {
    return -options $options $message
  }
  if {$::guard_unmatched ne {}} {
    foreach command $::guard_unmatched {
      puts "unmatched query: $command"
    }
    error "[llength $::guard_unmatched] object queries in $file match nothing"
  }
  puts "guard: every object query in $file matches"
}

# Unconstrained endpoints
# check_setup also lists endpoints that only a set_max_delay times (the
# synchronizers behind the reset pins), which sign-off counts as constrained.
# Each listed endpoint is therefore timed once more, and only one with no path
# at all fails.
proc guard_constrained {} {
  with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
  set expected 0
  set listed {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
      incr expected $count
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      lappend listed $pin
    } else {
      error "unexpected line from check_setup: $line"
    }
  }
  if {[llength $listed] != $expected} {
    error "check_setup counts $expected unconstrained endpoints but lists [llength $listed]"
  }

  # Input ports that the logic never reads (unused command bits, the line
  # offset of host writes) are listed too once the tree is built. Nothing can
  # be timed from them, so they are counted apart.
  set untimed {}
  set unread 0
  foreach name $listed {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      set net [$bterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        incr unread
        continue
      }
    }
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq {}} {
      error "unconstrained endpoint $name is neither a pin nor a port"
    }
    with_output_to_variable paths {report_checks -to $pin -path_delay max -format end}
    if {![regexp {\-?[0-9.]+\s+\((MET|VIOLATED)\)} $paths]} {
      lappend untimed $name
    }
  }
  # A spare flop's data input is tied, so it has no clocked arrival. Those are counted apart as a
  # class; any other endpoint without a path still stops the run.
  set spare_inputs 0
  set others {}
  foreach name $untimed {
    set inst_name [file dirname $name]
    set inst [[ord::get_db_block] findInst $inst_name]
    if {[string match $::spare_prefix* $inst_name] && [file tail $name] eq "D" && $inst ne "NULL"
        && [regexp {^SDF} [[$inst getMaster] getName]]} {
      incr spare_inputs
    } else {
      lappend others $name
    }
  }
  puts "guard: $spare_inputs spare flops' data inputs without a clocked arrival, counted apart"
  foreach name $others {
    puts "unconstrained endpoint: $name"
  }
  if {$others ne {}} {
    error "[llength $others] endpoints are unconstrained, such as [lrange $others 0 4]"
  }
  puts "guard: no unconstrained endpoint ([expr {[llength $listed] - $unread - $spare_inputs}] timed by set_max_delay alone, $unread unread inputs)"
}

# Track positions of a layer along one axis, looked up once
proc guard_tracks {layer axis} {
  set key "[$layer getName] $axis"
  if {![info exists ::guard_track_cache($key)]} {
    set tracks [[ord::get_db_block] findTrackGrid $layer]
    if {$tracks eq "NULL"} {
      error "no track grid on [$layer getName]"
    }
    set lines [expr {$axis eq "y" ? [$tracks getGridY] : [$tracks getGridX]}]
    set ::guard_track_cache($key) [dict create {*}[concat {*}[lmap line $lines {list $line 1}]]]
  }
  return $::guard_track_cache($key)
}

# Macro legality
# A macro lies inside the core, on the manufacturing grid, clear of every
# other macro, and with each signal pin centered on a track of its layer.
proc guard_macros {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$tech getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {$macros eq {}} {
    error "the design has no macros to check"
  }

  foreach inst $macros {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x $y) is off the manufacturing grid"
    }

    set off_track 0
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set layer NULL
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getType] eq "ROUTING"} {
            set layer [$shape getTechLayer]
          }
        }
      }
      if {$layer eq "NULL"} continue
      set pin_box [$iterm getBBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set axis y
        set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      } else {
        set axis x
        set center [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      }
      if {![dict exists [guard_tracks $layer $axis] $center]} {
        incr off_track
      }
    }
    if {$off_track} {
      lappend faults "$name has $off_track pin shapes off their tracks"
    }
  }

  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }

  foreach fault $faults {
    puts "illegal macro: $fault"
  }
  if {$faults ne {}} {
    error "[llength $faults] macro placement faults, such as [lindex $faults 0]"
  }
  puts "guard: $count macros legal"
}

# Supply connections
# Every supply pin of every instance, taps, fill and macros included, must sit
# on VDD or VSS by its kind.
proc guard_supplies {} {
  set block [ord::get_db_block]
  set expected {POWER VDD GROUND VSS}
  foreach {type name} $expected {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      error "supply net $name is missing or not of type $type"
    }
  }

  set pins 0
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr pins
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$net_name ne [dict get $expected $type]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on $net_name"
      }
    }
  }
  if {$pins == 0} {
    error "no supply pins found"
  }
  foreach fault [lrange $faults 0 19] {
    puts "unconnected supply: $fault"
  }
  if {$faults ne {}} {
    error "[llength $faults] supply pins are off VDD and VSS, such as [lindex $faults 0]"
  }
  puts "guard: $pins supply pins on VDD and VSS"
}
