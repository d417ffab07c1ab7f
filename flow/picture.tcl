# Layout picture of the placed or the routed design
source [file dirname [info script]]/settings.tcl
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "doc/figures/placement.png"}]
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# Placement: macros and cells by their M1 shapes, without wires. Cells vanish
# below about 4 pixels a micron, so the picture is drawn finer and scaled
# down afterwards.
# Routing: the signal wires on M1 to M7, without supplies and fill.
if {$stage eq "place"} {
  read_def $results/4_place.def
  set controls {
    Nets/* false
    Layers/* false
    Layers/M1 true
    Instances/Physical/* false
  }
} elseif {$stage eq "final"} {
  read_def $results/6_final.def
  set controls {
    Nets/Power false
    Nets/Ground false
    Instances/Physical/* false
    Layers/M8 false
    Layers/M9 false
    Layers/V7 false
    Layers/V8 false
  }
} else {
  error "unknown picture stage $stage"
}

set options {}
foreach {control value} $controls {
  lappend options -display_option [list $control $value]
}
save_image -resolution 0.2 {*}$options $picture
