# Clock tree and timing repair at both corners
source [file dirname [info script]]/settings.tcl
load_stage_corners $results/4_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$signal_layer_max
set_wire_rc -clock -layer $clock_wire_layer

# Input buffers
# A few inputs (valid and ready pins, resets, scan pins) meet a gate or an
# inverter before their first register. Each of them gets a buffer beside its
# pin, since a switching port must see a buffer or a register first.
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set clock_ports {core_clk cxl_clk}
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set gates 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(SDF|DFF|BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr gates
    }
  }
  if {$gates == 0} continue
  set buffer [odb::dbInst_create $block $port_buffer_master input_buffer_$port_buffers]
  set buffered [odb::dbNet_create $block input_buffered_$port_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "input buffer on [$bterm getName]"
  incr port_buffers
}
global_connect

# Copy buffer pin edges
# A quarter of the register file pins stand end to end with its own supply
# stripes on M4, so they can only be reached straight from the channel. The
# router left markers there while cells stood 2 um from the pins, so a wider
# keep-out on the pin side moves them back before the tree is built.
# The strip starts beyond the fixed end caps beside the macro.
set pin_keep_out [expr {round($buffer_pin_keep_out * $dbu)}]
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    lappend fixed_cells [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $buffer_master} continue
  set box [$inst getBBox]
  set west [expr {[$inst getOrient] in {R0 MX}}]
  set near [expr {$west ? [$box xMin] : [$box xMax]}]
  set far [expr {$west ? $near - $pin_keep_out : $near + $pin_keep_out}]
  foreach cell $fixed_cells {
    if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
    if {$west && [$cell xMax] > $far && [$cell xMin] < $near} {
      set near [expr {min($near, [$cell xMin])}]
    } elseif {!$west && [$cell xMin] < $far && [$cell xMax] > $near} {
      set near [expr {max($near, [$cell xMax])}]
    }
  }
  if {$west && $near > $far} {
    odb::dbBlockage_create $block $far [$box yMin] $near [$box yMax]
  } elseif {!$west && $near < $far} {
    odb::dbBlockage_create $block $near [$box yMin] $far [$box yMax]
  }
}

# Root gates
# A root gate is a clock gate fed straight from a clock port. Each is moved
# beside its port, so that its branch is built from the root of the tree.
proc clock_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

set root_gates {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set port [clock_port_of [[$inst findITerm CLK] getNet]]
  if {$port ne "NULL"} {
    lappend root_gates [list $inst $port]
  }
}
if {[llength $root_gates] != 3} {
  error "expected three root clock gates, found [llength $root_gates]"
}

set inset [expr {round($root_gate_inset * $dbu)}]
set slot [dict create]
foreach item $root_gates {
  lassign $item inst port
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set side [expr {[$pin yMin] <= [$core yMin] ? "south" : "north"}]
  set y [expr {$side eq "south" ? [$core yMin] + $inset : [$core yMax] - $inset - $height}]
  set index [expr {[dict exists $slot $side] ? [dict get $slot $side] : 0}]
  dict set slot $side [expr {$index + 1}]
  set x [expr {$x - $width - 2 * $inset + $index * (2 * $width + $inset)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "root gate [$inst getName] beside [$port getName]"
}
detailed_placement

# Macro clock pins
# The SRAM clock pins leave their nets for the tree build, so that the SRAMs
# do not get a macro tree of their own clocked apart from the registers.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins off the tree: [llength $macro_clocks]"

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# Each SRAM gets a clock buffer of its own, a copy of the nearest leaf
# buffer of the tree that its gate drives, fed from that buffer's input. The
# SRAM then sees the registers' latency without loading their leaf, which
# made the port registers on that leaf 40 ps late.
proc leaf_buffers {root} {
  set leaves {}
  set pending [list $root]
  set seen [dict create]
  while {$pending ne {}} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|CKBUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[$iterm isClocked] && ![[$inst getMaster] isBlock]} {
        incr registers
      }
    }
    if {$registers == 0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [$iterm getInst]
      }
    }
  }
  return $leaves
}

set sram_pins [dict create]
foreach item $macro_clocks {
  lassign $item iterm root
  dict lappend sram_pins [[$iterm getInst] getName] $item
}
set index 0
dict for {name items} $sram_pins {
  set root [lindex $items 0 1]
  set leaves [leaf_buffers $root]
  if {$leaves eq {}} {
    error "no leaf buffer under [$root getName] for $name"
  }
  set box [[lindex $items 0 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set buffer [odb::dbInst_create $block [$leaf getMaster] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach item $items {
    [lindex $item 0] connect $net
  }
  lassign [$leaf getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "SRAM $name clocked by sram_clock_buffer_$index beside [$leaf getName]"
  incr index
}
global_connect
detailed_placement

# Constraints again with the tree built and its wires estimated, so that port
# budgets count from the mean arrival at the registers
estimate_parasitics -placement
read_tree_constraints
guard_constrained

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
guard_macros
guard_supplies
write_db $results/5_cts.odb

source [file dirname [info script]]/report.tcl
stage_report cts
