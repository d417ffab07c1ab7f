# Scan chains by location after a first global placement
source [file dirname [info script]]/settings.tcl
load_stage $results/3_scan.odb

global_placement -density $place_density_first

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Driver of a net as {port NAME} or {pin ITERM}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

# Source port of a net, seen through buffers, inverters and clock gates
proc source_port {net} {
  while {$net ne "NULL"} {
    lassign [net_driver $net] kind driver
    if {$kind eq ""} {
      return ""
    }
    if {$kind eq "port"} {
      return $driver
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKBUF|CKINV)} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

if {$spares} {
  source [file join [file dirname [info script]] spares.tcl]
}

# Scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock ni $scan_clocks} {
    error "[$inst getName] is clocked by '$clock', outside the scan clocks"
  }
  dict lappend flops $clock $inst
  set domain([$inst getName]) $clock
}

# A synchronizer's first stage samples another domain or an asynchronous pin.
proc sync_first_stage {inst} {
  foreach pattern $::sync_first_stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm D] getNet]
  set hops 0
  while {$net ne "NULL" && $hops < 8} {
    lassign [net_driver $net] kind driver
    if {$kind eq ""} {
      return 0
    }
    if {$kind eq "port"} {
      return [expr {$driver in $::async_inputs}]
    }
    set source [$driver getInst]
    set cell [[$source getMaster] getName]
    if {[regexp {^SDF} $cell]} {
      return [expr {$::domain([$source getName]) ne $::domain([$inst getName])}]
    }
    if {![regexp {^(BUF|INV|HB|CKBUF|CKINV)} $cell]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
    incr hops
  }
  return 0
}

proc chain_end {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
    return 0
  }
  return [expr {![sync_first_stage $inst]}]
}

# Chains by clock in port order: the constraints give scan_in[15] and
# scan_out[15] to cxl_clk.
set total_chains 0
dict for {clock count} $scan_chains_by_clock {
  if {![dict exists $flops $clock]} {
    error "no scan flops on $clock"
  }
  incr total_chains $count
}
if {$total_chains != $scan_chains || [dict size $flops] != [dict size $scan_chains_by_clock]} {
  error "chains by clock $scan_chains_by_clock do not match $scan_chains chains over [dict keys $flops]"
}

# Order: bands of equal count from south to north, each walked as a
# serpentine over an even number of strips, so that both ends of a chain lie
# at the west edge beside the scan ports.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc band_order {insts strip} {
  set ys [lmap inst $insts {lindex [location $inst] 1}]
  set low [tcl::mathfunc::min {*}$ys]
  set span [expr {[tcl::mathfunc::max {*}$ys] - $low + 1}]
  set count [expr {max(2, 2 * round(double($span) / (2 * $strip)))}]
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {min($count - 1, int(double($y - $low) * $count / $span))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set strip [expr {int($scan_strip_rows * $row_height * $dbu)}]
set chain_list {}
dict for {clock count} $scan_chains_by_clock {
  set insts {}
  foreach inst [dict get $flops $clock] {
    lappend insts [list [lindex [location $inst] 1] $inst]
  }
  set insts [lmap item [lsort -integer -index 0 $insts] {lindex $item 1}]
  set total [llength $insts]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set chain [band_order [lrange $insts $first $last] $strip]
    # A chain ends neither on a synchronizer's first stage nor on a flop
    # that already drives a port.
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0 && ![chain_end [lindex $chain $i]]} {incr i -1} {}
    if {$i < 0} {
      error "chain $k of $clock has no flop that can end it"
    }
    set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    lappend chain_list [list $clock $chain]
  }
}

# Ports
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block ${name}_net]
    $bterm connect $net
  }
  return $net
}

# Scan outputs are tied low in the netlist: free each port from its tie.
proc free_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  if {[$bterm getNet] ne "NULL"} {
    $bterm disconnect
  }
  return $bterm
}

# Stitch. Every SDFH stage inverts, so the record notes each chain's parity.
# The last flop of a chain can also feed logic, so each scan output gets a
# buffer of its own beside its pin.
set core [$block getCoreArea]
set scan_out_master [[ord::get_db] findMaster $port_buffer_cell]
file mkdir $results/reports
set record [open $results/scan_chains.txt w]
set index 0
foreach item $chain_list {
  lassign $item clock chain
  set previous [port_net scan_in\[$index\]]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  set port [free_output scan_out\[$index\]]
  set buffer [odb::dbInst_create $block $scan_out_master scan_out_buffer_$index]
  set buffered [odb::dbNet_create $block scan_out_buffered_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $buffered
  $port connect $buffered
  set pin [[lindex [$port getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$scan_out_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$scan_out_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts $record "chain $index clock $clock length [llength $chain] inverting [expr {[llength $chain] % 2}]"
  foreach inst $chain {
    puts $record "  [$inst getName]"
  }
  incr index
}
close $record

# Ties and nets left without a load
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      if {$loads == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

set summary [open $results/reports/scan.rpt w]
foreach item $chain_list {
  lassign $item clock chain
  puts $summary "$clock [llength $chain]"
}
close $summary

global_connect
guard_supplies
write_db $results/4_1_stitch.odb
