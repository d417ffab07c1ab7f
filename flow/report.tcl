# Stage figures: cells, slack by corner, clock skew and the worst paths

# {worst total count} of one corner and side, from every endpoint that fails
proc corner_slack {corner side} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  with_output_to_variable worst_text {
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 1 -endpoint_path_count 1
  }
  set worst {}
  foreach {match slack} [regexp -all -inline {\s(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $worst_text] {
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq {}} {
    error "no $side paths found at the $corner corner"
  }
  with_output_to_variable failing_text {
    report_checks -path_delay $delay -corner $corner -format end -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0
  }
  set total 0.0
  set count 0
  foreach {match slack} [regexp -all -inline {\s(-?[0-9.]+)\s+\(VIOLATED\)} $failing_text] {
    set total [expr {$total + $slack}]
    incr count
  }
  return [list $worst $total $count]
}

proc stage_report {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  file mkdir $::results/reports
  set report [open $::results/reports/$stage.rpt w]
  puts $report [format "cells %d cell_area_um2 %.1f" $cells $area]
  foreach corner {slow fast} {
    foreach side {setup hold} {
      lassign [corner_slack $corner $side] worst total count
      puts $report [format "%s %s wns %.1f tns %.1f failing %d" $corner $side $worst $total $count]
    }
  }
  close $report

  foreach corner {slow fast} {
    report_clock_skew -corner $corner -digits 1 >> $::results/reports/$stage.rpt
    report_clock_latency -corner $corner -digits 1 >> $::results/reports/$stage.rpt
  }
  foreach corner {slow fast} {
    file delete $::results/reports/${stage}_paths_$corner.rpt
    report_checks -path_delay max -corner $corner -group_path_count 2 -format full_clock_expanded -digits 1 \
      >> $::results/reports/${stage}_paths_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 2 -format full_clock_expanded -digits 1 \
      >> $::results/reports/${stage}_paths_$corner.rpt
  }
  set input [open $::results/reports/$stage.rpt]
  puts [read $input]
  close $input
}
