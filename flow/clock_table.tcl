# Clock tree figures of the routed layout at one corner, by clock and by root-gated branch
source [file join [file dirname [info script]] settings.tcl]
set corner $::env(CLOCK_CORNER)
set table $::env(CLOCK_TABLE)
set_thread_count $threads

# Views and parasitics of one corner
# Each corner has a session of its own, as for the timing models. The role
# selects the SRAM derate of the constraints.
if {![dict exists {SS slow FF fast} $corner]} {
  error "unknown corner $corner, expected SS or FF"
}
set ::SIGNOFF_ROLE [dict get {SS slow FF fast} $corner]
foreach lib [concat $libs $macro_libs] {
  set lib [string map [list _SS_ _${corner}_] $lib]
  if {![file exists $lib]} {
    error "no $corner view $lib"
  }
  read_liberty $lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Bad cases of the table's own checks edit the layout in memory here
if {[info exists ::env(CLOCK_CASE)]} {
  source $::env(CLOCK_CASE)
}

set ::clock_tree_built 1
guard_read_sdc $sdc_file
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Cell roles
# The database escapes the brackets of a flattened register name, the timer
# does not, so names are compared without the escapes.
proc plain {name} {
  return [string map {\\ {}} $name]
}

set registers [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}
if {[llength [all_registers -level_sensitive -cells]] > 0} {
  error "the design holds latches, which the table does not cover"
}
set falling [dict create]
foreach cell [all_registers -fall_clock [all_clocks] -edge_triggered -cells] {
  dict set falling [get_full_name $cell] 1
}

proc role_of {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  } elseif {[dict exists $::registers [plain [$inst getName]]]} {
    return register
  } elseif {[regexp {^ICG} $name]} {
    return gate
  } elseif {[regexp {^(BUF|HB)} $name]} {
    return buffer
  } elseif {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  return other
}

proc output_net {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[llength $nets] != 1} {
    error "[$inst getName] drives [llength $nets] nets on the clock tree"
  }
  return [lindex $nets 0]
}

# Tree walk
# Each clock is walked from its port. A clock gate met on the way from the
# port through buffers alone starts a branch of its own, and everything
# else, the trunk above the gates included, belongs to the ungated rest.
# A gate further down stays in the branch above it. Every cell on the tree
# must be a buffer, an inverter, a gate, a register or an SRAM.
set sinks {}
set cells [dict create]
set seen_nets [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
    error "$clock_name does not come from exactly one port"
  }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  set pending [list [list [$port getNet] rest 0 0]]
  while {$pending ne {}} {
    lassign [lindex $pending end] net branch depth inversions
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen_nets [$net getName]]} {
      error "clock net [$net getName] is reached twice"
    }
    dict set seen_nets [$net getName] $clock_name
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne [$port getName]} {
        error "clock $clock_name reaches port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set role [role_of $inst]
      switch $role {
        buffer -
        inverter {
          dict lappend cells [list $clock_name $branch] $role
          set inverted [expr {$inversions + ($role eq "inverter")}]
          lappend pending [list [output_net $inst] $branch [expr {$depth + 1}] $inverted]
        }
        gate {
          if {![$iterm isClocked]} {
            error "clock $clock_name reaches $pin, which is no clock pin"
          }
          set below [expr {$branch eq "rest" ? [plain [$inst getName]] : $branch}]
          dict lappend cells [list $clock_name $below] gate
          lappend pending [list [output_net $inst] $below $depth $inversions]
        }
        register -
        sram {
          if {![$iterm isClocked]} {
            error "clock $clock_name reaches $pin, which is no clock pin"
          }
          lappend sinks [list $clock_name $branch $role $pin $depth $inversions]
        }
        default {
          error "clock $clock_name reaches $pin of [[$inst getMaster] getName], which is no tree cell"
        }
      }
    }
  }
}

# Every register of the design must be a sink of one walk
set reached [dict create]
foreach sink $sinks {
  dict set reached [plain [lindex [split [lindex $sink 3] /] 0]] 1
}
foreach name [dict keys $registers] {
  if {![dict exists $reached $name]} {
    error "register $name is no sink of any clock tree"
  }
}

# Arrivals
# The arrival of the sink's active transition, less the time of the source
# edge that causes it, as the propagated clock with the SDC's derates gives
# it. Late arrivals take the late derate and early ones the early derate.
proc latency {clock pin inversions side} {
  set clock [get_clocks $clock]
  set inst [plain [lindex [split $pin /] 0]]
  set active [expr {[dict exists $::falling $inst] ? "fall" : "rise"}]
  set source [expr {($active eq "rise") == ($inversions % 2 == 0) ? 0 : 1}]
  set edge [sta::time_sta_ui [lindex [$clock waveform] $source]]
  set arrival [get_property [get_pins $pin] arrival_${side}_$active]
  if {![string is double -strict $arrival]} {
    error "no $side arrival at $pin: $arrival"
  }
  return [expr {$arrival - $edge}]
}

set late [dict create]
set early [dict create]
foreach sink $sinks {
  lassign $sink clock branch role pin depth inversions
  dict set late $pin [latency $clock $pin $inversions max]
  dict set early $pin [latency $clock $pin $inversions min]
}

# SRAM neighbours
# The registers of an SRAM are those whose data reaches one of its inputs,
# or that one of its outputs reaches, through logic alone.
proc logic_registers {start direction} {
  set found [dict create]
  set pending $start
  set seen [dict create]
  while {$pending ne {}} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$direction eq "in" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
      set role [role_of $inst]
      if {$role eq "register"} {
        dict set found [$inst getName] 1
        continue
      }
      if {$role eq "sram"} continue
      foreach next [$inst getITerms] {
        if {$direction eq "in" ? [$next isInputSignal] : [$next isOutputSignal]} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

set clock_pin_of [dict create]
foreach sink $sinks {
  lassign $sink clock branch role pin
  if {$role eq "register"} {
    dict set clock_pin_of [lindex [split $pin /] 0] [list $clock $pin]
  }
}

set neighbours [dict create]
foreach sink $sinks {
  lassign $sink clock branch role pin
  if {$role ne "sram"} continue
  set name [lindex [split $pin /] 0]
  if {[dict exists $neighbours $name]} continue
  set inputs {}
  set outputs {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isClocked] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [$iterm getNet]
    }
  }
  set pins {}
  foreach register [concat [logic_registers $inputs in] [logic_registers $outputs out]] {
    lassign [dict get $clock_pin_of $register] register_clock register_pin
    if {$register_clock eq $clock && $register_pin ni $pins} {
      lappend pins $register_pin
    }
  }
  if {$pins eq {}} {
    error "SRAM $name has no registers of $clock on its data"
  }
  dict set neighbours $name $pins
  puts "clock table: SRAM [plain $name] has [llength $pins] registers on its data"
}

# Rows
proc spread {values} {
  if {$values eq {}} {
    return {- - -}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [format %.1f $low] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

proc row {clock branch} {
  set counts [dict create register 0 sram 0 buffer 0 inverter 0 gate 0]
  set levels 0
  set times [dict create]
  set srams {}
  foreach sink $::sinks {
    lassign $sink sink_clock sink_branch role pin depth
    if {$sink_clock ne $clock || ($branch ne "all" && $sink_branch ne $branch)} continue
    dict incr counts $role
    set levels [expr {max($levels, $depth)}]
    dict lappend times "$role late" [dict get $::late $pin]
    dict lappend times "$role early" [dict get $::early $pin]
    if {$role eq "sram"} {
      lappend srams [lindex [split $pin /] 0]
    }
  }
  dict for {key roles} $::cells {
    lassign $key cell_clock cell_branch
    if {$cell_clock ne $clock || ($branch ne "all" && $cell_branch ne $branch)} continue
    foreach role $roles {
      dict incr counts $role
    }
  }
  if {$branch eq "all" && [dict get $counts register] == 0} {
    error "$clock has no register sinks"
  }

  set neighbour_pins {}
  foreach name [lsort -unique $srams] {
    foreach pin [dict get $::neighbours $name] {
      if {$pin ni $neighbour_pins} {
        lappend neighbour_pins $pin
      }
    }
  }
  set fields [list $clock $branch]
  foreach role {register sram buffer inverter gate} {
    lappend fields [dict get $counts $role]
  }
  lappend fields $levels [llength $neighbour_pins]
  foreach side {late early} {
    set side_times [expr {$side eq "late" ? $::late : $::early}]
    foreach role {register sram} {
      if {![dict exists $times "$role $side"]} {
        dict set times "$role $side" {}
      }
    }
    lappend fields {*}[spread [dict get $times "register $side"]]
    lappend fields {*}[lrange [spread [dict get $times "sram $side"]] 0 1]
    lappend fields {*}[lrange [spread [lmap pin $neighbour_pins {dict get $side_times $pin}]] 0 1]
  }
  return [join $fields \t]
}

set columns {clock branch register_sinks sram_sinks buffers inverters gates levels own_registers
  late_min late_max late_skew late_sram_min late_sram_max late_own_min late_own_max
  early_min early_max early_skew early_sram_min early_sram_max early_own_min early_own_max}

set output [open $table.new w]
puts $output "# Generated by flow/clock_table.tcl from $results/6_final.odb and 6_final.spef"
puts $output "# corner\t$corner"
puts $output "# Arrivals in ps from the clock port's source edge, propagated through the routed tree with the constraints' timing derates."
puts $output "# Late arrivals take the late derate and early arrivals the early one."
puts $output "# Insertion delays and skew cover the register clock pins, SRAM clock pins are given apart."
puts $output "# Own registers of an SRAM are those whose data reaches its inputs or that its outputs reach through logic, on the same clock."
puts $output "# Levels count the buffers and inverters from the port to the deepest sink. A root gate heads each gated branch, the rest holds the trunk."
puts $output [join $columns \t]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  puts $output [row $clock all]
  set branches {}
  foreach key [dict keys $cells] {
    lassign $key cell_clock branch
    if {$cell_clock eq $clock && $branch ne "rest"} {
      lappend branches $branch
    }
  }
  foreach branch [lsort -unique $branches] {
    puts $output [row $clock $branch]
  }
  if {[dict exists $cells [list $clock rest]] || [lsearch -index 1 -exact [lsearch -all -inline -index 0 -exact $sinks $clock] rest] >= 0} {
    puts $output [row $clock rest]
  }
}
close $output
file rename -force $table.new $table
puts "clock table: [llength $sinks] sinks, written to $table"
