# Timing-driven placement, repair and legalization
source [file dirname [info script]]/settings.tcl
load_stage $results/4_1_stitch.odb

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max

# scan_en reaches every scan flop, so repair must build a tree for it.
set_max_fanout $max_fanout [current_design]

# The bank fences have placed each bank's logic. They go before the timed
# placement, whose new buffers would belong to no fence.
foreach fence [[ord::get_db_block] getRegions] {
  foreach inst [$fence getRegionInsts] {
    $fence removeInst $inst
  }
  odb::dbRegion_destroy $fence
}
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Area and threshold voltage mix
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_share [expr {double($slvt) / $cells}]
if {$slvt_share > $slvt_limit} {
  error [format "SLVT share %.3f is over the limit of %.2f" $slvt_share $slvt_limit]
}

guard_constrained
guard_macros
guard_supplies
write_db $results/4_place.odb
write_def $results/4_place.def

# Reports
set report [open $results/reports/place.rpt w]
puts $report [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts $report [format "cells %d cell_area_um2 %.1f macro_area_um2 %.1f" $cells $cell_area $macro_area]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / $core_area}]]
puts $report [format "slvt_share %.4f" $slvt_share]
puts $report [format "setup wns %.1f tns %.1f" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report

# Setup slack by capturing clock, from every failing endpoint
foreach clock [all_clocks] {
  set name [get_name $clock]
  set endpoints $results/reports/place_${name}_failing.rpt
  report_checks -path_group $name -path_delay max -format end -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 > $endpoints
  set worst 0.0
  set total 0.0
  set count 0
  set input [open $endpoints]
  while {[gets $input line] >= 0} {
    if {[regexp {\s(-?[0-9.]+)\s+\(VIOLATED\)} $line -> slack]} {
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
      incr count
    }
  }
  close $input
  set report [open $results/reports/place.rpt a]
  puts $report [format "clock %s wns %.1f tns %.1f failing %d" $name $worst $total $count]
  close $report
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $results/reports/place.rpt
report_checks -path_delay min -group_path_count 1 -digits 1 >> $results/reports/place.rpt

# Routability estimate on the saved placement
global_route -allow_congestion -verbose -congestion_report_file $results/reports/place_congestion.rpt
