# Routing of the metal-only change with every other net held
# In a scratch session from the patched DEF, each net that keeps its wiring becomes a special net
# with its shapes as special wires, so that the router treats them as fixed and routes only the
# touched nets. flow/eco_splice.py then takes their wiring into the patched DEF.
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results/6_eco_patched.def

set block [ord::get_db_block]
set touched [dict create]
set input [open $results/touched_nets.txt]
while {[gets $input name] >= 0} {
  dict set touched $name 1
}
close $input

# Held nets as special wiring
set held 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net FIXED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via ne "NULL"} {
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        set via [$shape getVia]
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      }
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "held: $held nets as special wiring, $shapes shapes"

set unrouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the patched DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "touched net $name still has wiring"
  }
  incr unrouted
}
puts "routing $unrouted touched nets"

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $global_route_adjustment
global_route -congestion_report_file $results/reports/eco_grt_congestion.rpt
set drc_report $results/reports/eco_route_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
  -droute_end_iter $detailed_route_end_iteration -verbose 1

# Markers left by the router: {count, touched nets among their sources}
proc route_markers {} {
  set count 0
  set nets [dict create]
  if {[file exists $::drc_report]} {
    set input [open $::drc_report]
    while {[gets $input line] >= 0} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {[dict exists $::touched $name]} {
          dict set nets $name 1
        }
      }
      if {[regexp {bbox = } $line]} {
        incr count
      }
    }
    close $input
  }
  return [list $count [dict keys $nets]]
}

# Touched nets at a marker are routed again, a few rounds; held nets never move.
for {set round 1} {$round <= $reroute_rounds} {incr round} {
  lassign [route_markers] markers nets
  if {$markers == 0 || $nets eq {}} break
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "reroute round $round: $markers markers, [llength $nets] touched nets taken out"
  file delete $drc_report
  detailed_route -output_drc $drc_report -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -droute_end_iter $detailed_route_end_iteration -verbose 1
}
lassign [route_markers] markers nets
puts "route markers $markers"
write_def $results/6_eco_routed.def
set output [open $results/reports/eco_route.rpt w]
puts $output "held nets $held"
puts $output "held shapes $shapes"
puts $output "routed nets $unrouted"
puts $output "route markers $markers"
close $output
