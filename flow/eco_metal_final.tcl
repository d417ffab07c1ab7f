# Final database of the metal-only change, from the spliced DEF
source [file dirname [info script]]/settings.tcl
set_thread_count $threads
define_corners slow fast
foreach lib [concat $libs $macro_libs] { read_liberty -corner slow $lib }
foreach lib [concat $fast_libs $macro_libs] { read_liberty -corner fast $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results/6_eco_spliced.def
guard_read_sdc $sdc_file
source $rc_script

check_placement -verbose
guard_macros
guard_supplies

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_final.spef
read_tree_constraints
source [file dirname [info script]]/report.tcl
stage_report final
set input [open $results/reports/eco_route.rpt]
set route [string trim [read $input]]
close $input
set report [open $results/reports/final.rpt a]
puts $report $route
close $report
