# Floorplan and scan targets of the placed design
# Environment: CHECK_DEF, CHECK_STAGE (floorplan or place), CHECK_SETTINGS

set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set failures 0
set checks 0

proc result {name ok detail} {
  incr ::checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr ::failures
    puts "FAIL $name: $detail"
  }
}

# A crash or a missing input anywhere below is a failure, never a pass.
if {[catch {

source $settings_file
if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
  error "no DEF given in CHECK_DEF"
}
if {$stage ni {floorplan place}} {
  error "unknown stage $stage"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]

# Settings: signal layers, power-only layers and the utilization target
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
proc layer_index {name} { return [lsearch -exact $::layer_order $name] }
set low [layer_index $signal_layer_min]
set high [layer_index $signal_layer_max]
result settings_signal_layers [expr {$low >= 0 && $high >= $low && $high <= [layer_index M7]}] \
  "signals $signal_layer_min to $signal_layer_max, allowed M1 to M7"
result settings_clock_layers [expr {[layer_index $clock_layer_min] >= 0 && [layer_index $clock_layer_min] <= $high}] \
  "clocks from $clock_layer_min"
result settings_pin_layers [expr {[layer_index $pin_layer_horizontal] in {0 1 2 3 4 5 6} && [layer_index $pin_layer_vertical] in {0 1 2 3 4 5 6}}] \
  "pins on $pin_layer_horizontal and $pin_layer_vertical"
result settings_power_layers [expr {[lsort $power_only_layers] eq {M8 M9}}] "power only on $power_only_layers"
result settings_utilization [expr {abs($target_utilization - 0.52) < 1e-6}] "target $target_utilization"
result settings_scan_chains [expr {$scan_chains == 16}] "$scan_chains chains"

# Layers in the layout: ports, signal wires and supply wires
set bad_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_index [[$box getTechLayer] getName]] > [layer_index M7]} {
        lappend bad_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {$bad_pins eq {}}] "[llength $bad_pins] signal ports above M7 [lrange $bad_pins 0 4]"

# Regular wiring is read from the DEF text, since a placed design has none yet.
set high_wires {}
set input [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*NETS\s} $line]} { set in_nets 1 }
  if {[regexp {^\s*END NETS} $line]} { set in_nets 0 }
  if {$in_nets && [regexp {(?:ROUTED|NEW)\s+(M\d+)} $line -> layer] && [layer_index $layer] > [layer_index M7]} {
    lappend high_wires $line
  }
}
close $input
set bad_special {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[[$box getTechLayer] getName] in {M8 M9}} {
        lappend bad_special [$net getName]
      }
    }
  }
}
result signal_routing_layers [expr {$high_wires eq {}}] "[llength $high_wires] signal wires above M7"
result power_only_layers [expr {$bad_special eq {}}] "[llength [lsort -unique $bad_special]] signal nets on M8 and M9"

# Macros
set banks {}
set buffers {}
set std_cells {}
set std_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq $bank_master} { lappend banks $inst }
    if {[$master getName] eq $buffer_master} { lappend buffers $inst }
  } else {
    lappend std_cells $inst
    if {[$master getType] ne "CORE_WELLTAP"} {
      set std_area [expr {$std_area + $area}]
    }
  }
}
result bank_count [expr {[llength $banks] == 12}] "[llength $banks] $bank_master"
result buffer_count [expr {[llength $buffers] == 8}] "[llength $buffers] $buffer_master"

# Every signal pin of both macros sits on the west edge of the master, so R0
# and MX face west and MY and R180 face east.
proc pin_side {inst} {
  return [expr {[$inst getOrient] in {R0 MX} ? "west" : "east"}]
}
proc facing {inst others channel} {
  set box [$inst getBBox]
  set side [pin_side $inst]
  foreach other $others {
    if {$other eq $inst} continue
    set obox [$other getBBox]
    if {[$obox yMin] != [$box yMin]} continue
    if {$side eq "east"} {
      set gap [um [expr {[$obox xMin] - [$box xMax]}]]
      set back west
    } else {
      set gap [um [expr {[$box xMin] - [$obox xMax]}]]
      set back east
    }
    if {abs($gap - $channel) < 0.5 && [pin_side $other] eq $back} {
      return 1
    }
  }
  return 0
}

set grid [$tech getManufacturingGrid]
set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_tracks {}
foreach track [$m4_grid getGridY] {
  dict set m4_tracks $track 1
}

foreach group [list $banks $buffers] channel [list $bank_channel $buffer_channel] kind {bank buffer} {
  set unpaired {}
  set off_grid {}
  set off_track {}
  foreach inst $group {
    if {![facing $inst $group $channel]} {
      lappend unpaired "[$inst getName] [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend off_grid [$inst getName]
    }
    set pin [lindex [[$inst getMaster] getMTerms] 0]
    foreach mpin [$pin getMPins] {
      foreach box [$mpin getGeometry] {
        set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    set height [[$inst getMaster] getHeight]
    set pin_y [expr {[$inst getOrient] in {MX R180} ? $y + $height - $center_y : $y + $center_y}]
    if {![dict exists $m4_tracks $pin_y]} {
      lappend off_track [$inst getName]
    }
  }
  result ${kind}_orientation [expr {$unpaired eq {}}] \
    "[llength $unpaired] not facing a partner across $channel um [lrange $unpaired 0 3]"
  result ${kind}_grid [expr {$off_grid eq {}}] "[llength $off_grid] off the manufacturing grid"
  result ${kind}_track [expr {$off_track eq {}}] "[llength $off_track] with pins off the M4 tracks"
}

# Bank rows flush with the north and south core edges, all west of the observe pins
set flush 0
set east_edge 0
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin] || [$box yMax] == [$core yMax]} {
    incr flush
  }
  set east_edge [expr {max($east_edge, [$box xMax])}]
}
result bank_rows_flush [expr {[llength $banks] > 0 && $flush == [llength $banks]}] "$flush of [llength $banks] banks on the core edge"
lassign $observe_pin_span observe_x0 observe_x1
result banks_clear_of_observe_pins [expr {[um $east_edge] < $observe_x0}] \
  [format "last bank ends at %.2f um" [um $east_edge]]

# Keep-outs: no standard cell within the halo of a macro
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keep_outs {}
foreach macro [concat $banks $buffers] {
  set box [$macro getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
set intruders {}
foreach inst $std_cells {
  if {![$inst isPlaced]} continue
  set cell [$inst getBBox]
  set cx0 [$cell xMin]
  set cy0 [$cell yMin]
  set cx1 [$cell xMax]
  set cy1 [$cell yMax]
  foreach keep_out $keep_outs {
    lassign $keep_out x0 y0 x1 y1
    if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keep_outs [expr {$intruders eq {}}] "[llength $intruders] cells within the macro halos [lrange $intruders 0 3]"

# Utilization: at the floorplan the netlist's cells and the macros over the core
set utilization [expr {($std_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$stage eq "floorplan"} {
  result utilization [expr {abs($utilization - $target_utilization) <= 0.01}] \
    [format "%.3f at the floorplan, target %.2f" $utilization $target_utilization]
} else {
  result utilization [expr {$utilization >= $target_utilization - 0.01 && $utilization <= 0.70}] \
    [format "%.3f after placement, between %.2f and 0.70" $utilization [expr {$target_utilization - 0.01}]]
}
set ratio [expr {double([$core dx]) / [$core dy]}]
result aspect_ratio [expr {abs($ratio - $aspect_ratio) <= 0.1}] [format "%.3f, long edges north and south" $ratio]

# Pins: side and span for every interface
proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return {}
}
proc edge_of {x y} {
  set distances [list [list $y bottom] [list [expr {$::die_height - $y}] top] \
    [list $x left] [list [expr {$::die_width - $x}] right]]
  return [lindex [lsort -real -index 0 $distances] 0 1]
}
set middle [expr {$die_width / 2}]
set rules [list \
  dev_*    bottom $observe_x0 $observe_x1 \
  host_*   top    $observe_x0 $observe_x1 \
  m_axi_*  bottom $observe_x1 $die_width \
  bi_*     top    $observe_x1 $die_width \
  cs_*     right  0 $die_height \
  cmd_*    right  0 $die_height \
  scan_*   left   0 $die_height \
  core_clk bottom [expr {$middle - $clock_pin_span}] [expr {$middle + $clock_pin_span}] \
  cxl_clk  top    [expr {$middle - $clock_pin_span}] [expr {$middle + $clock_pin_span}]]
foreach {pattern side from to} $rules {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  set wrong {}
  foreach name $names {
    set center [pin_center $name]
    if {$center eq {}} {
      lappend wrong "$name unplaced"
      continue
    }
    lassign $center x y
    set edge [edge_of $x $y]
    set position [expr {$edge in {top bottom} ? $x : $y}]
    if {$edge ne $side || $position < $from || $position > $to} {
      lappend wrong [format "%s %s %.1f" $name $edge $position]
    }
  }
  result pins_$pattern [expr {$names ne {} && $wrong eq {}}] \
    "[llength $names] ports, [llength $wrong] off the $side edge between [format %.1f $from] and [format %.1f $to] um [lrange $wrong 0 2]"
}

# Scan chains, traced from each scan input through buffers and inverters
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}
# Next stage of a chain, through buffers and inverters that repair may have
# put on the scan path. An odd number of inverters would change the data.
proc next_stage {net} {
  set pending [list [list $net 0]]
  set seen {}
  while {$pending ne {}} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^SDF} $cell] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst $inversions]
      }
      if {[regexp {^(BUF|HB|CKBUF)} $cell]} {
        set step 0
      } elseif {[regexp {^(INV|CKINV)} $cell]} {
        set step 1
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return {}
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set first [$net getName]
  if {[info exists ::clock_of($first)]} {
    return $::clock_of($first)
  }
  set port ""
  for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} break
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set cell [[$driver getMaster] getName]
      if {[regexp {^ICG} $cell]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $cell]} {
        set next [[$driver findITerm A] getNet]
      }
      break
    }
    set net $next
  }
  set ::clock_of($first) $port
  return $port
}

if {$stage eq "place"} {
  set scan_flops {}
  set plain_flops {}
  foreach inst $std_cells {
    set cell [[$inst getMaster] getName]
    if {[regexp {^SDF} $cell]} {
      dict set scan_flops [$inst getName] 0
      set domain([$inst getName]) [clock_port $inst]
    } elseif {[regexp {^DFF|^DHL|^DLL} $cell]} {
      lappend plain_flops [$inst getName]
    }
  }
  result scan_swap [expr {$plain_flops eq {} && [dict size $scan_flops] > 0}] \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 2]"

  set expected_clocks {}
  dict for {clock count} $scan_chains_by_clock {
    lappend expected_clocks {*}[lrepeat $count $clock]
  }
  set lengths {}
  set broken {}
  set mixed {}
  set sync_ends {}
  set chained 0
  for {set index 0} {$index < $scan_chains} {incr index} {
    set bterm [$block findBTerm scan_in\[$index\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend broken "scan_in\[$index\] unconnected"
      continue
    }
    set net [$bterm getNet]
    set chain {}
    while 1 {
      lassign [next_stage $net] kind item inversions
      if {$kind ne "" && $inversions % 2} {
        lappend broken "chain $index inverts between stages after [llength $chain] flops"
      }
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$index\]"} {
          lappend broken "chain $index ends at $item"
        }
        break
      }
      if {$kind eq "" || [llength $chain] > 100000} {
        lappend broken "chain $index breaks after [llength $chain] flops"
        break
      }
      lappend chain $item
      set net [[$item findITerm QN] getNet]
      if {$net eq "NULL"} {
        lappend broken "chain $index breaks at [$item getName]"
        break
      }
    }
    set clocks [lsort -unique [lmap inst $chain {set domain([$inst getName])}]]
    if {[llength $clocks] != 1 || [lindex $clocks 0] ne [lindex $expected_clocks $index]} {
      lappend mixed "chain $index: $clocks"
    }
    foreach inst $chain {
      dict incr scan_flops [$inst getName]
    }
    incr chained [llength $chain]
    dict lappend lengths [lindex $clocks 0] [llength $chain]
    if {$chain ne {}} {
      set last [lindex $chain end]
      foreach pattern $sync_first_stage_patterns {
        if {[string match $pattern [$last getName]]} {
          lappend sync_ends "chain $index ends on [$last getName]"
        }
      }
      set data [[$last findITerm D] getNet]
      if {$data ne "NULL"} {
        foreach port [$data getBTerms] {
          if {[$port getName] in $async_inputs} {
            lappend sync_ends "chain $index ends on [$last getName]"
          }
        }
      }
    }
  }
  result scan_chains [expr {$broken eq {}}] "$scan_chains traced, [llength $broken] broken [lrange $broken 0 2]"
  result scan_domains [expr {$mixed eq {}}] "[llength $mixed] chains not on their one scan clock ($scan_chains_by_clock) [lrange $mixed 0 2]"
  set unchained 0
  dict for {name count} $scan_flops {
    if {$count != 1} {
      incr unchained
    }
  }
  result scan_coverage [expr {$unchained == 0}] "$chained flops chained, $unchained on no chain or on several"
  dict for {clock counts} $lengths {
    set balanced [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] <= 1}]
    result scan_balance_$clock $balanced "[llength $counts] chains of [lsort -integer -unique $counts] flops"
  }
  result scan_ends [expr {$sync_ends eq {}}] "[llength $sync_ends] chains end on a synchronizer's first stage [lrange $sync_ends 0 2]"

  # scan_en must reach every scan flop through a buffer tree.
  set enable [[$block findBTerm scan_en] getNet]
  set direct [llength [loads_of $enable]]
  result scan_enable_tree [expr {$direct <= $max_fanout}] "scan_en drives $direct pins directly, at most $max_fanout"
}

} message]} {
  result check_ran 0 $message
}

puts "$checks checks, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
