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

# Write-mask ties
# Every write-mask pin of a copy buffer is tied high. One tie cell a buffer,
# beside the middle of its mask pins, drives all 64 of them on one net that
# repair leaves alone. One tie a pin put 512 cells and nets into the pin
# edges, where they crowded the router's access to the data pins.
set tie_master [[ord::get_db] findMaster $tie_high_master]
set tie_offset [expr {round($tie_pin_distance * $dbu)}]
set index 0
foreach name $buffers {
  set inst [$block findInst $name]
  set net [odb::dbNet_create $block write_mask_high_$index]
  set tie [odb::dbInst_create $block $tie_master write_mask_tie_$index]
  [$tie findITerm H] connect $net
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} continue
    $iterm disconnect
    $iterm connect $net
    set box [$iterm getBBox]
    set low [expr {$low eq {} ? [$box yMin] : min($low, [$box yMin])}]
    set high [expr {$high eq {} ? [$box yMax] : max($high, [$box yMax])}]
  }
  if {$low eq {}} {
    error "$name has no write-mask pins"
  }
  set box [$inst getBBox]
  set row [expr {round($row_height * $dbu)}]
  set site [expr {round($site_width * $dbu)}]
  set y [expr {[$core yMin] + ((($low + $high) / 2 - [$core yMin]) / $row) * $row}]
  if {[$inst getOrient] in {R0 MX}} {
    set x [expr {[$box xMin] - $tie_offset - [$tie_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $tie_offset}]
  }
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  $net setDoNotTouch 1
  incr index
}
