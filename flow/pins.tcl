# Pin placement by interface
set block [ord::get_db_block]

# A grade that shares a slot takes every port's shape from the slot's table (flow/slot_pins.tcl),
# and each port of the netlist must be in it.
if {$slot_pins ne ""} {
  set input [open $slot_pins]
  set dbu [$block getDbUnitsPerMicron]
  set placed [dict create]
  while {[gets $input line] >= 0} {
    if {[regexp {^# port.* in database units of (\d+) a micron} $line -> table_dbu] && $table_dbu != $dbu} {
      error "pins: $slot_pins is in $table_dbu units a micron, the database in $dbu"
    }
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "pins: unreadable line of $slot_pins: $line"
    }
    lassign $fields name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: $slot_pins names $name, which is no port of the netlist"
    }
    foreach old [$bterm getBPins] {
      odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    dict set placed $name 1
  }
  close $input
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
      error "pins: port [$bterm getName] is not in $slot_pins"
    }
  }
  puts "pins: [dict size $placed] ports placed from $slot_pins"
  return
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc ports_like {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  if {$names eq {}} {
    error "no port matches $pattern"
  }
  return $names
}

# Clocks in the middle of their edges, each reset beside its clock
set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer $pin_layer_vertical -location [list [expr {$middle + 2.0}] 0] -force_to_die_boundary
place_pin -pin_name cxl_clk -layer $pin_layer_vertical -location [list $middle $die_height] -force_to_die_boundary
place_pin -pin_name cxl_rst_n -layer $pin_layer_vertical -location [list [expr {$middle + 2.0}] $die_height] -force_to_die_boundary

# South: device observe clear of the last bank, then the AXI read master
lassign $observe_pin_span observe_x0 observe_x1
set east_x0 [expr {$observe_x1 + 1.0}]
set east_x1 [expr {$die_width - 2.0}]
set_io_pin_constraint -pin_names [ports_like dev_*] -region bottom:$observe_x0-$observe_x1
set_io_pin_constraint -pin_names [ports_like m_axi_*] -region bottom:$east_x0-$east_x1

# North: host observe at the same x, then the recall interface
set_io_pin_constraint -pin_names [ports_like host_*] -region top:$observe_x0-$observe_x1
set_io_pin_constraint -pin_names [ports_like bi_*] -region top:$east_x0-$east_x1

# East: command near the control logic in the north, copy stream below it
set command_y0 [expr {$core_y1 - 30.0}]
set_io_pin_constraint -pin_names [ports_like cmd_*] -region right:$command_y0-$core_y1
set_io_pin_constraint -pin_names [ports_like cs_*] -region right:$core_y0-[expr {$command_y0 - 1.0}]

# West: scan ports in the strip between the bank rows
set strip_y0 [expr {$core_y0 + $bank_height + $macro_halo_y}]
set strip_y1 [expr {$core_y1 - $bank_height - $macro_halo_y}]
set_io_pin_constraint -pin_names [ports_like scan_*] -region left:$strip_y0-$strip_y1

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
