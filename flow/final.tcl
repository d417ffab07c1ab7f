# Fill, final checks, the final database and its figures
source [file dirname [info script]]/settings.tcl
load_stage_corners $results/5_route.odb

# Pin-side keep-outs
# The clock tree stage's keep-outs beside the copy buffers would stay empty
# under fill and cut their rows off the end-cap taps, so they go first.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_masters
global_connect
check_placement -verbose
guard_macros
guard_supplies

# The database and the DEF go out before extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_tree_constraints
source [file dirname [info script]]/report.tcl
stage_report final
set input [open $results/reports/route.rpt]
set markers [string trim [read $input]]
close $input
set report [open $results/reports/final.rpt a]
puts $report "route $markers"
close $report
