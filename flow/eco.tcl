# Final revision as an ECO on the routed base database
source [file dirname [info script]]/settings.tcl
set base_dir $::env(ECO_BASE_DIR)
set patch_file $::env(ECO_PATCH)
load_stage_corners $base_dir/6_final.odb

set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $global_route_adjustment
set_wire_rc -clock -layer $clock_wire_layer
file mkdir $results/reports

remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] 1
}
global_route -start_incremental

# Patch records
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch names cell $name, which the database does not have"
  }
  return $inst
}

proc patch_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet [lindex $args 0]]
    }
    pin {
      lassign $args name pin
      set net [[[find_inst $name] findITerm $pin] getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    default {
      error "unknown net kind $kind in the patch"
    }
  }
  if {$net eq "NULL"} {
    error "patch net $kind $args is not in the database"
  }
  return $net
}

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

# A plain flop of the patch becomes its scan twin, as the base flow's scan swap does.
proc scan_master {name} {
  if {[regexp {^(\w+)_ASAP7_75t_(\w+)$} $name -> cell vt] && [dict exists $::scan_swap $cell]} {
    return [dict get $::scan_swap $cell]_ASAP7_75t_$vt
  }
  return $name
}

set new_cells {}
set new_flops {}
set clock_peers [dict create]
set records 0
set input [open $patch_file]
while {[gets $input line] >= 0} {
  set fields [split $line \t]
  set fields [lassign $fields kind]
  incr records
  switch $kind {
    net {
      odb::dbNet_create $block [lindex $fields 0]
    }
    cell {
      lassign $fields name master_name
      set master_name [scan_master $master_name]
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name for $name"
      }
      set inst [odb::dbInst_create $block $master $name]
      lappend new_cells $inst
      if {[regexp {^SDF} $master_name]} {
        lappend new_flops $inst
      }
    }
    connect {
      set fields [lassign $fields name pin]
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "cell $name has no pin $pin"
      }
      touch [$iterm getNet]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      set net [patch_net {*}$fields]
      $iterm connect $net
      touch $net
    }
    clock {
      dict set clock_peers [lindex $fields 0] [lrange $fields 1 end]
    }
    remove {
      set inst [find_inst [lindex $fields 0]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
    }
    default {
      error "unknown patch record $kind"
    }
  }
}
close $input
puts "patch: $records records, [llength $new_cells] cells added"

# Nets that lost every pin go with their wires.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# First places
# A new cell starts at the mean of the pins it connects to. Cells that meet only other new
# cells take their places from those, so the mean is taken a few times over.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set placed [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[dict exists $base_cells [$neighbour getName]] || [dict exists $placed [$neighbour getName]]} {
          lassign [pin_center $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {$xs eq {}} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
if {[dict size $placed] != [llength $new_cells]} {
  error "[expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}

# New flops join a clock leaf and a scan chain
# Each one takes the clock net, scan enable and chain place of the nearest register that
# shares its clock in the revised netlist. It is stitched in behind that register, and since
# every SDFH stage inverts, its chain's parity flips.
set chains {}
set chain_heads {}
set input [open $base_dir/scan_chains.txt]
while {[gets $input line] >= 0} {
  if {[regexp {^chain (\d+) clock (\S+) length (\d+) inverting ([01])$} $line -> index clock length inverting]} {
    lappend chain_heads [list $index $clock]
    lappend chains {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lset chains end [concat [lindex $chains end] [list $name]]
  } elseif {[string trim $line] ne ""} {
    error "unreadable line in scan_chains.txt: $line"
  }
}
close $input

proc buffered_source {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

foreach flop $new_flops {
  set name [$flop getName]
  if {![dict exists $clock_peers $name]} {
    error "new flop $name has no clock peers in the patch"
  }
  lassign [$flop getLocation] fx fy
  set best {}
  foreach peer_name [dict get $clock_peers $name] {
    set peer [find_inst $peer_name]
    lassign [$peer getLocation] px py
    set distance [expr {abs($px - $fx) + abs($py - $fy)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $peer]
    }
  }
  set peer [lindex $best 1]
  foreach pin {CLK SE} {
    set net [[$peer findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }

  set chain_index -1
  foreach chain $chains {
    incr chain_index
    set position [lsearch -exact $chain [$peer getName]]
    if {$position >= 0} break
  }
  if {$position < 0} {
    error "clock peer [$peer getName] is in no scan chain"
  }
  set peer_output [[$peer findITerm QN] getNet]
  if {$position + 1 < [llength [lindex $chains $chain_index]]} {
    set next [[find_inst [lindex $chains $chain_index [expr {$position + 1}]]] findITerm SI]
  } else {
    set next [[find_inst scan_out_buffer_$chain_index] findITerm A]
  }
  # Hold repair may have put buffers on the shift path, which the new flop then takes over.
  set shift_net [$next getNet]
  if {[buffered_source $shift_net] ne $peer_output} {
    error "scan chain $chain_index does not run from [$peer getName] to [[$next getInst] getName]"
  }
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $shift_net
  touch $shift_net
  touch [[$flop findITerm QN] getNet]
  lset chains $chain_index [linsert [lindex $chains $chain_index] [expr {$position + 1}] $name]
  puts "new flop $name: clock and chain $chain_index place of [$peer getName]"
}

set output [open $results/scan_chains.txt w]
foreach head $chain_heads chain $chains {
  lassign $head index clock
  puts $output "chain $index clock $clock length [llength $chain] inverting [expr {[llength $chain] % 2}]"
  foreach name $chain {
    puts $output "  $name"
  }
}
close $output
global_connect

# Legal places, base cells held
# Only new cells may move: every base cell is locked for the legalizer and freed again after.
proc legalize_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells
check_placement -verbose

# Nets whose pins changed or moved are routed again.
proc reroute_touched {} {
  set count 0
  foreach name [dict keys $::touched] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
puts "wires taken out: [reroute_touched] nets"
global_route -end_incremental -congestion_report_file $results/reports/eco_grt_congestion.rpt

# Detailed routing to no markers
set drc_report $results/reports/eco_route_drc.rpt
proc route_markers {} {
  set nets [dict create]
  set count 0
  set input [open $::drc_report]
  while {[gets $input line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
    if {[regexp {bbox = } $line]} {
      incr count
    }
  }
  close $input
  return [list $count [dict keys $nets]]
}

proc route_design {} {
  for {set round 0} {$round <= $::reroute_rounds} {incr round} {
    file delete $::drc_report
    detailed_route -output_drc $::drc_report \
      -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max \
      -droute_end_iter $::detailed_route_end_iteration -verbose 1
    if {![file exists $::drc_report]} {
      detailed_route -check_only -output_drc $::drc_report
    }
    lassign [route_markers] count nets
    puts "route round $round: $count markers"
    if {$count == 0} {
      return 0
    }
    foreach name $nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $count
}

# Timing on extracted wires, at both corners, as a dict of worst slacks
proc extracted_timing {} {
  set_extraction_rules_file $::platform/rcx_patterns.rules
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  read_tree_constraints
  set worst [dict create]
  foreach corner {slow fast} {
    foreach side {setup hold} {
      dict set worst "$corner $side" [lindex [corner_slack $corner $side] 0]
    }
  }
  dict set worst "slew violations" [sta::max_slew_violation_count]
  dict set worst "capacitance violations" [sta::max_capacitance_violation_count]
  return $worst
}
source [file dirname [info script]]/report.tcl

set markers [route_design]
set timing [extracted_timing]
puts "after the first route: $timing"

# Repair where the change needs it
# Base cells are held with dont_touch, so repair can only size the new cells and buffer nets.
# Slew and load, setup and hold are each repaired only while they fail. A round is routed and
# extracted again, and at most three rounds are run. Hold is repaired to zero and not to the base
# flow's margin, which padded some 3,000 base paths that meet hold at sign-off. New paths are
# held 10 ps clear of setup, since sign-off's extraction can read a few picoseconds worse; no
# base path is that close.
set eco_setup_margin 10
set base_swaps [dict create]
if {$eco_base_flavour_swaps} {
  source [file dirname [info script]]/cell_classes.tcl
}
# Base cells on paths that still miss the margin take the next faster flavour, one step a pass,
# until no path misses or no cell on them can go faster. A pass takes every path under the margin
# to each endpoint, not only the worst one: where tens of paths meet at one endpoint, a pass that
# mends only the worst leaves the next, and the passes run out before the endpoint is met. The
# leakage recovery after the ECO takes back the steps that paths with slack do not need. Only
# flops, the inverters behind them, port buffers and logic may change; clock, synchronizer and hold
# cells keep their masters.
proc swap_base_flavours {} {
  set classes [classify_cells]
  for {set pass 1} {$pass <= 8} {incr pass} {
    set step [dict create]
    set ends [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1000 \
                        -unique_paths_to_endpoint -slack_max $::eco_setup_margin] {
      dict set ends [get_full_name [get_property $path_end endpoint]] 1
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        if {[catch {get_property $pin instance} inst] || $inst eq ""} continue
        set name [get_full_name $inst]
        if {![dict exists $::base_cells $name] || ![dict exists $classes $name]} continue
        if {[dict get $classes $name] ni {flop flop_inverter port logic}} continue
        dict set step $name 1
      }
    }
    set swapped 0
    foreach name [dict keys $step] {
      set master_name [[[[ord::get_db_block] findInst $name] getMaster] getName]
      set index [lsearch $::vt_order [cell_vt $master_name]]
      if {$index <= 0} continue
      set faster [cell_flavour $master_name [lindex $::vt_order [expr {$index - 1}]]]
      set inst [[ord::get_db_block] findInst $name]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell [get_cells $name] $faster
      $inst setDoNotTouch $held
      if {[dict exists $::base_swaps $name]} {
        dict set ::base_swaps $name [list [lindex [dict get $::base_swaps $name] 0] $faster]
      } else {
        dict set ::base_swaps $name [list $master_name $faster]
      }
      incr swapped
    }
    puts "flavour pass $pass: [dict size $ends] endpoints under [format %.0f $::eco_setup_margin] ps, $swapped base cells one step faster"
    if {$swapped == 0} break
  }
}
for {set round 1} {$round <= 3} {incr round} {
  set rules_failing [expr {[dict get $timing "slew violations"] + [dict get $timing "capacitance violations"] > 0}]
  set setup_failing [expr {[dict get $timing "slow setup"] < $eco_setup_margin}]
  set hold_failing [expr {min([dict get $timing "slow hold"], [dict get $timing "fast hold"]) < 0}]
  if {!$rules_failing && !$setup_failing && !$hold_failing} break
  set before [dict create]
  set held {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[dict exists $base_cells [$inst getName]]} {
      lappend held $inst
      $inst setDoNotTouch 1
    }
  }
  global_route -start_incremental
  if {$rules_failing} {
    repair_design
  }
  if {$setup_failing} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  # Where the grade allows it and new paths still miss, base cells on them change flavour in
  # place. Clock, synchronizer and hold cells stay held; no cell is added, moved or resized.
  if {$setup_failing && $eco_base_flavour_swaps} {
    swap_base_flavours
  }
  if {$hold_failing} {
    repair_timing -hold -hold_margin 0
  }
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  legalize_new_cells
  puts "repair round $round: wires taken out of [reroute_touched] nets"
  global_route -end_incremental -congestion_report_file $results/reports/eco_grt_congestion.rpt
  set markers [route_design]
  set timing [extracted_timing]
  puts "after repair round $round: $timing"
}

# Fill, supplies and the final database
filler_placement $fill_masters
global_connect
check_placement -verbose
guard_macros
guard_supplies

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_tree_constraints
stage_report final
set report [open $results/reports/final.rpt a]
puts $report "route markers $markers"
puts $report "cells added [llength $new_cells]"
puts $report "base cells swapped in place [dict size $base_swaps]"
close $report
set output [open $results/reports/base_swaps.tsv w]
puts $output "cell\tbefore\tafter"
dict for {name masters} $base_swaps {
  puts $output [join [concat $name $masters] \t]
}
close $output
