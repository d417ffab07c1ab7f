# Spare cells after the first global placement: groups on a grid and the final revision's cluster
# Sourced by flow/scan_stitch.tcl before the chains are built, so that spare flops join them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# Rows and the intervals taken in each
# Fixed cells (taps, macros with their halo) and hard placement blockages are taken from the
# start; every placed spare adds its own interval.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set rows [lsort -integer -index 0 $rows]
set taken [dict create]

proc take {x0 y0 x1 y1} {
  foreach row $::rows {
    lassign $row y rx0 rx1 orient site top
    if {$top <= $y0 || $y >= $y1} continue
    dict lappend ::taken $y [list $x0 $x1]
  }
}

set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keep_out [expr {round($spare_macro_keep_out * $dbu)}]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    take [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]
  } else {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc free_span {y x0 x1} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    lassign $span t0 t1
    if {$x0 < $t1 && $t0 < $x1} {
      return 0
    }
  }
  return 1
}

# Nearest free row segment of a given width to a point, within a search window
proc find_segment {width cx cy window} {
  set best {}
  foreach row $::rows {
    lassign $row y rx0 rx1 orient site top
    set dy [expr {abs($y - $cy)}]
    if {$dy > $window || $rx1 - $rx0 < $width} continue
    if {$best ne {} && $dy >= [lindex $best 0]} continue
    set start [expr {$rx0 + round(double($cx - $width / 2 - $rx0) / $site) * $site}]
    set steps [expr {$window / $site}]
    for {set step 0} {$step <= $steps} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set x [expr {$start + $sign * $step * $site}]
        if {$x < $rx0 || $x + $width > $rx1} continue
        if {[free_span $y $x [expr {$x + $width}]]} {
          set cost [expr {$dy + abs($x + $width / 2 - $cx)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $x $y $orient]
          }
          set found 1
          break
        }
      }
      if {$found} break
    }
  }
  return $best
}

# A row of cells side by side, fixed where it lands
proc place_segment {names masters cx cy window} {
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  set spot [find_segment $width $cx $cy $window]
  if {$spot eq {}} {
    return 0
  }
  lassign $spot cost x y orient
  set insts {}
  foreach name $names master $masters {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend insts $inst
    incr x [$master getWidth]
  }
  dict lappend ::taken $y [list [expr {$x - $width}] $x]
  return $insts
}

# Registers of the clocks that spare flops may take
# At this stage each gated clock is still one net from its gate, so the nearest register's clock net
# is the clock of the logic around the spare.
set spare_clock_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {[source_port $clock_net] ne $spare_flop_clock_port} continue
  lassign [$inst getLocation] x y
  lappend spare_clock_flops [list $x $y $clock_net [[$inst findITerm SE] getNet]]
}
if {$spare_clock_flops eq {}} {
  error "spares: no register on $spare_flop_clock_port"
}

proc nearest_clock {x y} {
  set best {}
  foreach flop $::spare_clock_flops {
    lassign $flop fx fy clock_net enable_net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $clock_net $enable_net]
    }
  }
  return [lrange $best 1 2]
}

# Group wiring: logic inputs on the group's low tie, a flop's data on its high tie, outputs open.
# Gates and ties are dont_touch; flops stay free so that the tree builder balances them.
set spare_records {}
proc wire_group {insts kind group x y clock_net enable_net} {
  set block [ord::get_db_block]
  set low {}
  set high {}
  foreach inst $insts {
    set master_name [[$inst getMaster] getName]
    if {[string match TIELO* $master_name]} {
      set low [odb::dbNet_create $block "[$inst getName]_low"]
      [$inst findITerm L] connect $low
    } elseif {[string match TIEHI* $master_name]} {
      set high [odb::dbNet_create $block "[$inst getName]_high"]
      [$inst findITerm H] connect $high
    }
  }
  if {$low eq {} || $high eq {}} {
    error "spares: group $group lacks a tie cell"
  }
  foreach inst $insts {
    set master [$inst getMaster]
    set master_name [$master getName]
    set clock {}
    if {[regexp {^SDF} $master_name]} {
      [$inst findITerm D] connect $high
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable_net
      set clock [$clock_net getName]
    } elseif {![regexp {^TIE} $master_name]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    if {![regexp {^SDF} $master_name]} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] ix iy
    lappend ::spare_records [list [$inst getName] $master_name $kind $group \
      [format %.3f [expr {double($ix) / $::dbu}]] [format %.3f [expr {double($iy) / $::dbu}]] $clock]
  }
}

# Grid groups
# The group count keeps the spares at their share of the standard cells. The pitch spreads them
# evenly over the core, and a point that falls on a macro or its keep-out moves to the nearest free
# segment within half a pitch, or is dropped.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
}
set group_masters [lmap name $spare_group_masters {spare_master $name}]
set groups_wanted [expr {int(ceil($spare_share * $cells / [llength $spare_group_masters]))}]
set free_area 0.0
foreach row $rows {
  lassign $row y rx0 rx1
  set free_area [expr {$free_area + double($rx1 - $rx0) * $row_height * $dbu}]
}
# A square lattice over the core, made finer until enough of its points fall outside the macros
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
}
proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}
set pitch [expr {sqrt($free_area / $groups_wanted)}]
while 1 {
  set columns [expr {max(1, int(round([$core dx] / $pitch)))}]
  set lines [expr {max(1, int(round([$core dy] / $pitch)))}]
  set pitch_x [expr {double([$core dx]) / $columns}]
  set pitch_y [expr {double([$core dy]) / $lines}]
  set points 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      if {![in_macro [expr {[$core xMin] + ($column + 0.5) * $pitch_x}] [expr {[$core yMin] + ($line + 0.5) * $pitch_y}]]} {
        incr points
      }
    }
  }
  if {$points >= $groups_wanted} break
  set pitch [expr {$pitch * 0.995}]
}
set window [expr {round(min($pitch_x, $pitch_y) / 2)}]
set group 0
set dropped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set cx [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set cy [expr {round([$core yMin] + ($line + 0.5) * $pitch_y)}]
    if {[in_macro $cx $cy]} {
      incr dropped
      continue
    }
    set names {}
    for {set k 0} {$k < [llength $group_masters]} {incr k} {
      lappend names ${spare_prefix}g${group}_$k
    }
    set insts [place_segment $names $group_masters $cx $cy $window]
    if {$insts eq 0} {
      incr dropped
      continue
    }
    lassign [nearest_clock $cx $cy] clock_net enable_net
    wire_group $insts grid $group $cx $cy $clock_net $enable_net
    incr group
  }
}
puts [format "spares: %d groups of %d cells on a %d x %d grid, pitch %.1f x %.1f um, %d points dropped" \
  $group [llength $group_masters] $columns $lines [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $dropped]

# Cluster of the final revision
# Its counts by master come from the mapped patch (spare/cluster.tsv). It sits at the centre of the
# base cells that the patch connects to, in blocks of a few cells with a low tie each, on every
# other row and with a block's width of gap, so that the logic around keeps its place.
set cluster_masters {}
set anchors {}
set clock_peer {}
set input [open $spare_cluster_file]
while {[gets $input line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set fields [split $line \t]
  switch [lindex $fields 0] {
    master {
      lassign $fields kind name count
      spare_master $name
      for {set k 0} {$k < $count} {incr k} {
        lappend cluster_masters $name
      }
    }
    anchor {
      lappend anchors [lindex $fields 1]
    }
    clock {
      set clock_peer [lindex $fields 1]
    }
    default {
      error "spares: unreadable line in $spare_cluster_file: $line"
    }
  }
}
close $input
set xs {}
set ys {}
set missing 0
foreach name $anchors {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    continue
  }
  lassign [$inst getLocation] x y
  lappend xs $x
  lappend ys $y
}
if {$xs eq {}} {
  error "spares: none of the [llength $anchors] cluster anchors is in the design"
}
set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
set peer [$block findInst $clock_peer]
if {$peer eq "NULL"} {
  error "spares: cluster clock peer $clock_peer is not in the design"
}
set peer_clock [[$peer findITerm CLK] getNet]
set peer_enable [[$peer findITerm SE] getNet]

# Interleave the types, so that each block holds a mix
set by_type [dict create]
foreach name $cluster_masters {
  dict lappend by_type $name $name
}
set order {}
while {[dict size $by_type] > 0} {
  foreach name [dict keys $by_type] {
    set left [dict get $by_type $name]
    lappend order [lindex $left 0]
    if {[llength $left] == 1} {
      dict unset by_type $name
    } else {
      dict set by_type $name [lrange $left 1 end]
    }
  }
}

set tie_low [spare_master $spare_tie_low_master]
set block_count 0
set row_pitch [expr {round(2 * $row_height * $dbu)}]
for {set first 0} {$first < [llength $order]} {incr first $spare_cluster_block} {
  set names {}
  set masters {}
  set width 0
  foreach name [lrange $order $first [expr {$first + $spare_cluster_block - 1}]] {
    lappend names ${spare_prefix}c${block_count}_[llength $names]
    lappend masters [spare_master $name]
  }
  lappend names ${spare_prefix}c${block_count}_tie
  lappend masters $tie_low
  foreach master $masters {
    incr width [$master getWidth]
  }
  # Each block takes every other row and leaves its own width free beside it
  set placed 0
  for {set ring 0} {$ring < 40 && !$placed} {incr ring} {
    set spots {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} continue
        lappend spots [list [expr {abs($i) + abs($j)}] $i $j]
      }
    }
    foreach spot [lsort -integer -index 0 $spots] {
      lassign $spot distance i j
      set x [expr {$cx + $i * 2 * $width}]
      set y [expr {$cy + $j * $row_pitch}]
      set spot_row {}
      foreach row $rows {
        lassign $row ry rx0 rx1
        if {abs($ry - $y) < $row_pitch / 4 && $x >= $rx0 && $x + $width <= $rx1} {
          set spot_row $row
          break
        }
      }
      if {$spot_row eq {}} continue
      set insts [place_segment $names $masters $x [lindex $spot_row 0] 0]
      if {$insts ne 0} {
        set placed 1
        break
      }
    }
  }
  if {!$placed} {
    error "spares: cluster block $block_count found no place within 40 rings"
  }
  # A block's low tie also holds the flop's data: the cluster has no high tie.
  set low [odb::dbNet_create $block "${spare_prefix}c${block_count}_tie_low"]
  foreach inst $insts {
    set master [$inst getMaster]
    set master_name [$master getName]
    set clock {}
    if {[string match TIELO* $master_name]} {
      [$inst findITerm L] connect $low
    } elseif {[regexp {^SDF} $master_name]} {
      [$inst findITerm D] connect $low
      [$inst findITerm CLK] connect $peer_clock
      [$inst findITerm SE] connect $peer_enable
      set clock [$peer_clock getName]
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        [$inst findITerm [$mterm getName]] connect $low
      }
    }
    if {![regexp {^SDF} $master_name]} {
      $inst setDoNotTouch 1
    }
    lassign [$inst getLocation] ix iy
    lappend spare_records [list [$inst getName] $master_name cluster $block_count \
      [format %.3f [expr {double($ix) / $dbu}]] [format %.3f [expr {double($iy) / $dbu}]] $clock]
  }
  incr block_count
}
puts [format "spares: cluster of %d cells in %d blocks at (%.1f, %.1f) um, from %d anchors (%d not found)" \
  [llength $order] $block_count [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [llength $xs] $missing]

# Record of every spare, which the ECO and the reports read
file mkdir $results/reports
set output [open $results/spares.tsv w]
puts $output "cell\tmaster\tkind\tgroup\tx_um\ty_um\tclock"
foreach record $spare_records {
  puts $output [join $record \t]
}
close $output
