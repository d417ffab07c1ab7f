# Layout settings that break the floorplan targets: signals on M8, a denser start
source [file dirname [info script]]/../../flow/settings.tcl
set signal_layer_max M8
set power_only_layers {M9}
set target_utilization 0.60
set scan_chains 12
