# Layout picture of the placed design
source [file dirname [info script]]/settings.tcl
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/figures/placement.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $results/4_place.def

# Macros and cells by their M1 shapes, without wires. Cells vanish below
# about 4 pixels a micron, so the picture is drawn finer and scaled down
# afterwards.
set options {}
foreach {control value} {
  Nets/* false
  Layers/* false
  Layers/M1 true
  Instances/Physical/* false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.2 {*}$options $picture
