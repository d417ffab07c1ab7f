# Global routing and timing repair on the routes
source [file dirname [info script]]/settings.tcl
load_stage_corners $results/5_cts.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_global_routing_layer_adjustment $signal_layer_min-$signal_layer_max $global_route_adjustment

# Copy buffer pin edges
# Fewer global routes along the pin edges leave the router room to reach the
# pins, which stand end to end with the macro's own M4 supply stripes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_master} continue
  set box [$inst getBBox]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[$inst getOrient] in {R0 MX}} {
    set x1 [expr {double([$box xMin]) / $dbu}]
    set x0 [expr {$x1 - $pin_edge_band}]
  } else {
    set x0 [expr {double([$box xMax]) / $dbu}]
    set x1 [expr {$x0 + $pin_edge_band}]
  }
  foreach {layer adjustment} $pin_edge_adjustment {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
  }
}
set_wire_rc -clock -layer $clock_wire_layer

# Routing must end without overflow, or the stage stops here.
global_route -congestion_report_file $results/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
read_tree_constraints

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $results/reports/grt_incremental_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

global_connect
guard_supplies
write_db $results/5_1_grt.odb

source [file dirname [info script]]/report.tcl
stage_report grt
