# Verilog netlist of a saved stage, for equivalence and gate-level simulation
source [file dirname [info script]]/settings.tcl

set stage $::env(NETLIST_STAGE)
load_stage $results/$stage.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $results/$stage.v
