# Bank fences for global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set bank_height [expr {double([[[ord::get_db] findMaster $bank_master] getHeight]) / $dbu}]
set bank_width [expr {double([[[ord::get_db] findMaster $bank_master] getWidth]) / $dbu}]
set pair_pitch [expr {2 * $bank_width + $bank_channel}]
set strip_y0 [expr {$core_y0 + $bank_height + $macro_halo_y}]
set strip_y1 [expr {$core_y1 - $bank_height - $macro_halo_y}]

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Each bank's logic goes to the channel that its pins face and to the strip
# beside its pair. Unfenced, the placer gathers the logic of all banks in the
# middle of the strip, far from the RAMs, and the RAM read through the
# find-first missed the clock by 100 ps.
set index 0
foreach name $banks {
  set bank [$block findInst $name]
  set box [$bank getBBox]
  set pair [expr {int((double([$box xMin]) / $dbu - $core_x0 + 1.0) / $pair_pitch)}]
  if {[$bank getOrient] in {R0 MX}} {
    set channel_x0 [expr {double([$box xMin]) / $dbu - $bank_channel + $macro_halo_x}]
  } else {
    set channel_x0 [expr {double([$box xMax]) / $dbu + $macro_halo_x}]
  }
  set channel_x1 [expr {$channel_x0 + $bank_channel - 2 * $macro_halo_x}]
  if {[$box yMin] == [$core yMin]} {
    set channel_y0 $core_y0
    set channel_y1 $strip_y1
  } else {
    set channel_y0 $strip_y0
    set channel_y1 $core_y1
  }
  set fence [odb::dbRegion_create $block bank_fence_$index]
  $fence setRegionType INCLUSIVE
  odb::dbBox_create $fence [to_dbu $channel_x0] [to_dbu $channel_y0] [to_dbu $channel_x1] [to_dbu $channel_y1]
  odb::dbBox_create $fence [to_dbu [expr {$core_x0 + $pair * $pair_pitch}]] [to_dbu $strip_y0] \
    [to_dbu [expr {$core_x0 + ($pair + 1) * $pair_pitch}]] [to_dbu $strip_y1]
  set prefix [join [lrange [split $name .] 0 end-2] .].
  dict set fences $prefix $fence
  incr index
}

# Owners: a register belongs to the bank whose module path it carries, any
# other register or macro to no bank. A cell between registers joins a fence
# only if the cones of one bank alone reach it, walking back from every
# register and macro input.
proc owner_of {inst} {
  foreach prefix [dict keys $::fences] {
    if {[string first $prefix [$inst getName]] == 0} {
      return $prefix
    }
  }
  return other
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]}]
}

set owners [dict create]
foreach start [$block getInsts] {
  if {![sequential $start]} continue
  set owner [owner_of $start]
  set pending {}
  foreach iterm [$start getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
      lappend pending [$iterm getNet]
    }
  }
  while {$pending ne {}} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set cell [$iterm getInst]
      if {[sequential $cell]} continue
      set name [$cell getName]
      set seen [expr {[dict exists $owners $name] ? [dict get $owners $name] : {}}]
      if {$owner in $seen || [llength $seen] >= 2} continue
      dict lappend owners $name $owner
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
}

# Members
set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[sequential $inst]} {
    set owner [owner_of $inst]
  } elseif {[dict exists $owners $name] && [llength [dict get $owners $name]] == 1} {
    set owner [lindex [dict get $owners $name] 0]
  } else {
    continue
  }
  if {$owner ne "other"} {
    [dict get $fences $owner] addInst $inst
    dict incr members $owner
  }
}
dict for {prefix count} $members {
  puts "fence [[dict get $fences $prefix] getName] $prefix $count cells"
}
