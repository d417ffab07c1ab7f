# Final revision as a metal-only change on the routed spare layout: the patch goes onto spare cells
# No cell is added, removed, moved or resized. Nets whose pins change lose their wiring here and are
# routed by flow/eco_route.tcl with every other net held.
source [file dirname [info script]]/settings.tcl
set base_dir $::env(ECO_BASE_DIR)
set patch_file $::env(ECO_PATCH)
set spare_file $::env(ECO_SPARES)
load_stage_corners $base_dir/6_final.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $results/reports

# Spare pool by type: function and drive, without the flavour
proc spare_type {master_name} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name {} type
  return [expr {$type eq "DFFHQNx1" ? "SDFHx1" : $type}]
}

set free [dict create]
set spare_kind [dict create]
set input [open $spare_file]
gets $input header
while {[gets $input line] >= 0} {
  lassign [split $line \t] name master_name kind group
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "spare $name of $spare_file is not in the database"
  }
  if {[[$inst getMaster] getName] ne $master_name} {
    error "spare $name is [[$inst getMaster] getName], not $master_name as placed"
  }
  dict set spare_kind $name $kind
  if {[regexp {^TIE} $master_name]} continue
  dict lappend free [spare_type $master_name] $inst
}
close $input

# Patch records
set records {}
set input [open $patch_file]
while {[gets $input line] >= 0} {
  lappend records [split $line \t]
}
close $input

set patch_cells [dict create]
foreach record $records {
  if {[lindex $record 0] eq "cell"} {
    dict set patch_cells [lindex $record 1] [lindex $record 2]
  }
}

proc find_inst {name} {
  if {[dict exists $::assigned $name]} {
    return [dict get $::assigned $name]
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch names cell $name, which the database does not have"
  }
  return $inst
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Places the patch cell would like: the mean of the base pins and assigned spares it meets
proc wanted_place {name} {
  set xs {}
  set ys {}
  foreach record $::records {
    lassign $record kind cell pin ref_kind ref_name ref_pin
    if {$kind ne "connect"} continue
    set others {}
    if {$cell eq $name} {
      if {$ref_kind eq "pin"} {
        lappend others [list $ref_name $ref_pin]
      } elseif {$ref_kind eq "new"} {
        foreach other $::records {
          lassign $other other_kind other_cell other_pin other_ref other_net
          if {$other_kind eq "connect" && $other_ref eq "new" && $other_net eq $ref_name && $other_cell ne $name} {
            lappend others [list $other_cell $other_pin]
          }
        }
      }
    } elseif {$ref_kind eq "new"} {
      foreach other $::records {
        lassign $other other_kind other_cell other_pin other_ref other_net
        if {$other_kind eq "connect" && $other_cell eq $name && $other_ref eq "new" && $other_net eq $ref_name} {
          lappend others [list $cell $pin]
        }
      }
    }
    foreach other $others {
      lassign $other other_name other_pin
      if {[dict exists $::patch_cells $other_name] && ![dict exists $::assigned $other_name]} continue
      set iterm [[find_inst $other_name] findITerm $other_pin]
      if {$iterm eq "NULL"} continue
      lassign [pin_center $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq {}} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# Assignment: each pass takes the cells whose neighbours are placed, nearest free spare first
set assigned [dict create]
for {set pass 0} {$pass < 12 && [dict size $assigned] < [dict size $patch_cells]} {incr pass} {
  set progress 0
  dict for {name master_name} $patch_cells {
    if {[dict exists $assigned $name]} continue
    set place [wanted_place $name]
    if {$place eq {}} continue
    lassign $place x y
    set type [spare_type $master_name]
    if {![dict exists $free $type] || [dict get $free $type] eq {}} {
      error "no free spare of type $type for $name"
    }
    # The cluster was sized for this change, so its cells go first, and a grid spare only where
    # the cluster has none of the type left.
    set best {}
    set index 0
    foreach inst [dict get $free $type] {
      lassign [$inst getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      set rank [expr {[dict get $spare_kind [$inst getName]] eq "cluster" ? 0 : 1}]
      if {$best eq {} || $rank < [lindex $best 0] || ($rank == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $rank $distance $index $inst]
      }
      incr index
    }
    set best [lrange $best 1 end]
    lassign $best distance index inst
    dict set free $type [lreplace [dict get $free $type] $index $index]
    dict set assigned $name $inst
    incr progress
  }
  if {$progress == 0} break
}
if {[dict size $assigned] != [dict size $patch_cells]} {
  error "[expr {[dict size $patch_cells] - [dict size $assigned]}] patch cells meet no placed pin"
}

# Rewiring
# Used spares leave their tie; removed base gates keep their place with inputs on the nearest low
# tie and the output open.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

dict for {name inst} $assigned {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    if {[regexp {^SDF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "D"} continue
    touch [$iterm getNet]
    $iterm disconnect
  }
}

# A spare flop's output already drives its scan chain, so the patch's net of that output becomes the
# chain net, which keeps its driver.
set aliases [dict create]
foreach record $records {
  lassign $record kind name pin ref_kind ref_name
  if {$kind eq "connect" && $ref_kind eq "new" && [dict exists $assigned $name]
      && [regexp {^SDF} [[[dict get $assigned $name] getMaster] getName]] && $pin eq "QN"} {
    dict set aliases $ref_name [[[dict get $assigned $name] findITerm QN] getNet]
  }
}

proc patch_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set name [lindex $args 0]
      set net [expr {[dict exists $::aliases $name] ? [dict get $::aliases $name] : [$block findNet $name]}]
    }
    pin {
      lassign $args name pin
      set net [[[find_inst $name] findITerm $pin] getNet]
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
    default {
      error "unknown net kind $kind in the patch"
    }
  }
  if {$net eq "NULL"} {
    error "patch net $kind $args is not in the database"
  }
  return $net
}

# Clock source of a flop, seen through the tree's buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    if {![regexp {^(BUF|INV|CKBUF|CKINV|HB)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set tie_lows {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && [string match TIELO* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net ne "NULL"} {
      lassign [$inst getLocation] x y
      lappend tie_lows [list $x $y $net]
    }
  }
}

proc nearest_tie_low {inst} {
  lassign [$inst getLocation] x y
  set best {}
  foreach tie $::tie_lows {
    lassign $tie tx ty net
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

set removed_kept {}
foreach record $records {
  set fields [lassign $record kind]
  switch $kind {
    net {
      if {![dict exists $aliases [lindex $fields 0]]} {
        odb::dbNet_create $block [lindex $fields 0]
      }
    }
    cell {}
    connect {
      set fields [lassign $fields name pin]
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "cell $name has no pin $pin"
      }
      if {[lindex $fields 0] eq "new" && [dict exists $aliases [lindex $fields 1]]
          && [$iterm getNet] eq [dict get $aliases [lindex $fields 1]]} {
        touch [$iterm getNet]
        continue
      }
      touch [$iterm getNet]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      set net [patch_net {*}$fields]
      $iterm connect $net
      touch $net
    }
    clock {
      set flop [find_inst [lindex $fields 0]]
      set peer [find_inst [lindex $fields 1]]
      set source [clock_source [$flop findITerm CLK]]
      if {$source ne [clock_source [$peer findITerm CLK]]} {
        error "spare flop [$flop getName] is clocked from $source, not as [$peer getName]"
      }
      puts "new flop [lindex $fields 0] on spare [$flop getName], clocked from $source"
    }
    remove {
      set inst [find_inst [lindex $fields 0]]
      set low [nearest_tie_low $inst]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        touch [$iterm getNet]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        if {[$iterm isInputSignal]} {
          $iterm connect $low
          touch $low
        }
      }
      lappend removed_kept [$inst getName]
    }
    default {
      error "unknown patch record $kind"
    }
  }
}

dict for {name inst} $assigned {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && ![regexp {^SDF} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}

# Nets that lost every pin go with their wires.
set removed_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    lappend removed_nets $name
  }
}
set output [open $results/removed_nets.txt w]
foreach name [lsort $removed_nets] {
  puts $output $name
}
close $output

# Wires of the touched nets come out. No clock net may be among them.
set clock_nets {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $name
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$clock_nets ne {}} {
  error "the change touches clock nets: $clock_nets"
}

set output [open $results/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $output $name
}
close $output

# Spares taken, by type and kind, and the cells the patch asked for
set output [open $results/reports/spares_used.tsv w]
puts $output "patch_cell\tspare\tmaster\tkind\tx_um\ty_um"
dict for {name inst} $assigned {
  lassign [$inst getLocation] x y
  puts $output [join [list $name [$inst getName] [[$inst getMaster] getName] [dict get $spare_kind [$inst getName]] \
    [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]] \t]
}
close $output
set output [open $results/reports/removed_kept.txt w]
foreach name $removed_kept {
  puts $output $name
}
close $output
puts "metal-only patch: [dict size $assigned] spares taken, [llength $removed_kept] base gates kept with tied inputs,\
  [dict size $touched] nets touched, [llength $removed_nets] nets removed"

write_def $results/6_eco_patched.def
