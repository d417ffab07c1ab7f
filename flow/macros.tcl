# Macro placement: bitmap banks in the west, copy buffer in the south-east
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# Both macros have every signal pin on their west edge, so MY turns the pins
# east. Each pair is a west macro with pins east and an east macro with pins
# west, facing one channel that holds their logic.
set banks [macros_of $bank_master]
if {[llength $banks] != 12} {
  error "expected 12 $bank_master instances, found [llength $banks]"
}
lassign [macro_size $bank_master] bank_width bank_height
set pair_pitch [expr {2 * $bank_width + $bank_channel}]

# Banks: six in the south row and six in the north row
# The north row is flipped in y so that the control pins of both rows face the strip.
set index 0
foreach name $banks {
  set row [expr {$index / 6}]
  set pair [expr {($index % 6) / 2}]
  set east [expr {$index % 2}]
  set x [expr {$core_x0 + $pair * $pair_pitch + $east * ($bank_width + $bank_channel)}]
  if {$row == 0} {
    set y $core_y0
    set orientation [expr {$east ? "R0" : "MY"}]
  } else {
    set y [expr {$core_y1 - $bank_height}]
    set orientation [expr {$east ? "MX" : "R180"}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  incr index
}

# Copy buffer: two rows of two facing pairs, east of the banks
set buffers [macros_of $buffer_master]
if {[llength $buffers] != 8} {
  error "expected 8 $buffer_master instances, found [llength $buffers]"
}
lassign [macro_size $buffer_master] buffer_width buffer_height
set buffer_pair_pitch [expr {2 * $buffer_width + $buffer_channel}]
set buffer_x0 [expr {$core_x1 - $buffer_east_margin - 2 * $buffer_pair_pitch}]
set index 0
foreach name $buffers {
  set row [expr {$index / 4}]
  set pair [expr {($index % 4) / 2}]
  set east [expr {$index % 2}]
  set x [expr {$buffer_x0 + $pair * $buffer_pair_pitch + $east * ($buffer_width + $buffer_channel)}]
  set y [expr {$core_y0 + $buffer_south_margin + $row * ($buffer_height + $buffer_row_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$east ? "R0" : "MY"}]
  incr index
}

foreach name [concat $banks $buffers] {
  [$block findInst $name] setPlacementStatus FIRM
}
