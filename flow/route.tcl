# Detailed routing
source [file dirname [info script]]/settings.tcl
load_stage_corners $results/5_1_grt.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set drc_report $results/reports/route_drc.rpt

proc route_once {} {
  file delete $::drc_report
  detailed_route -output_drc $::drc_report \
    -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max \
    -droute_end_iter $::detailed_route_end_iteration -verbose 1
  if {![file exists $::drc_report]} {
    detailed_route -check_only -output_drc $::drc_report
  }
}

# Markers of the last route as {nets boxes}, boxes in database units
proc route_markers {} {
  set nets [dict create]
  set boxes {}
  if {![file exists $::drc_report]} {
    error "no violation report from the router"
  }
  set input [open $::drc_report]
  while {[gets $input line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $::dbu)}}]
    }
  }
  close $input
  return [list [dict keys $nets] $boxes]
}

# The first call stalls by the copy buffer's pins, and a second one, which
# starts from those wires, takes most of what is left.
route_once
route_once

# Knots at the SRAM pins
# The copy buffer's pins stand end to end with its own supply stripes on M4,
# so a few of them are reached only after their neighbours move. The wires
# of every signal net with a pin near a marker are taken out and routed
# again, for a few rounds.
set reroute_window [expr {round($reroute_window_um * $dbu)}]
for {set round 1} {$round <= $reroute_rounds} {incr round} {
  lassign [route_markers] marker_nets boxes
  set count [llength $boxes]
  if {$count == 0} break
  set nets [dict create]
  foreach name $marker_nets {
    dict set nets $name 1
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pin [$iterm getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$pin xMax] >= $x0 - $reroute_window && [$pin xMin] <= $x1 + $reroute_window \
            && [$pin yMax] >= $y0 - $reroute_window && [$pin yMin] <= $y1 + $reroute_window} {
          dict set nets [$net getName] 1
          break
        }
      }
    }
  }
  set rerouted 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "reroute round $round: $count markers, $rerouted nets taken out"
  route_once
}

# Markers left after the rounds: the nets of the markers alone are taken out and routed again
# around the rest, up to route_closing_calls times. A window, as in the rounds above, took out too
# many nets at the copy buffer's pin edge to close there.
for {set call 1} {$call <= $route_closing_calls} {incr call} {
  lassign [route_markers] marker_nets boxes
  if {[llength $boxes] == 0} break
  # With route_closing_wires, nets whose wires pass through a marker's window go too: a knot
  # between wires that only pass by stays when its own nets alone are routed again.
  if {$route_closing_wires} {
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
      $itr begin [$net getWire]
      set hit 0
      while {!$hit && [$itr next $shape]} {
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[$shape xMax] >= $x0 - $reroute_window && [$shape xMin] <= $x1 + $reroute_window \
              && [$shape yMax] >= $y0 - $reroute_window && [$shape yMin] <= $y1 + $reroute_window} {
            set hit 1
            break
          }
        }
      }
      if {$hit} {
        lappend marker_nets [$net getName]
      }
    }
    set marker_nets [lsort -unique $marker_nets]
  }
  set rerouted 0
  foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "closing call $call: [llength $boxes] markers, $rerouted nets taken out"
  route_once
}

lassign [route_markers] marker_nets boxes
set report [open $results/reports/route.rpt w]
puts $report "markers [llength $boxes]"
close $report
puts "route ends with [llength $boxes] markers"
write_db $results/5_route.odb
