# Cell classes of a routed layout, for the leakage figures and the recovery

# Threshold voltage flavours, lowest leakage last
set vt_order {SL L R}

proc cell_vt {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> vt]} {
    return $vt
  }
  return {}
}

proc cell_flavour {master_name vt} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master_name _ASAP7_75t_$vt flavour
  return $flavour
}

proc is_flop_master {master_name} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC_DFF)} $master_name]
}

# Cells on the paths of a later metal-only change (RECOVER_KEEP, one name a line)
set recover_keep_cells [dict create]
if {[info exists ::env(RECOVER_KEEP)] && $::env(RECOVER_KEEP) ne ""} {
  set input [open $::env(RECOVER_KEEP)]
  while {[gets $input line] >= 0} {
    if {[string trim $line] ne ""} {
      dict set recover_keep_cells [string trim $line] 1
    }
  }
  close $input
}

# Class of every placed cell: spare, clock, synchronizer, eco_path, flop, flop_inverter, hold, port, logic. Macros
# and physical cells (fill, taps) get none. The synchronizers are the two stages of each dte_sync,
# found as meta_q and the q register beside it.
proc classify_cells {} {
  set block [ord::get_db_block]
  set classes [dict create]

  set clock_cells [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[$iterm isOutputSignal] || ![is_flop_master $master_name]} {
        dict set clock_cells [$inst getName] 1
      }
    }
  }

  set sync_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(.*\.)meta_q(.*)$} $name -> prefix suffix]} {
      set second [$block findInst ${prefix}q$suffix]
      if {$second eq "NULL"} {
        error "synchronizer $name has no second stage ${prefix}q$suffix"
      }
      dict set sync_cells $name 1
      dict set sync_cells ${prefix}q$suffix 1
    }
  }
  if {[dict size $sync_cells] == 0} {
    error "no synchronizer flops found"
  }

  set port_nets [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      dict set port_nets [$net getName] 1
    }
  }

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [cell_vt $master_name] eq {}} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} continue
    set name [$inst getName]

    if {[string match $::spare_prefix* $name]} {
      set class spare
    } elseif {[dict exists $clock_cells $name] || [string match ICG* $master_name]} {
      set class clock
    } elseif {[dict exists $sync_cells $name]} {
      set class synchronizer
    } elseif {[dict exists $::recover_keep_cells $name]} {
      set class eco_path
    } elseif {[is_flop_master $master_name]} {
      set class flop
    } elseif {[string match hold* $name]} {
      set class hold
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
      set class port
    } else {
      set class logic
      if {[string match INV* $master_name]} {
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [is_flop_master [[[$iterm getInst] getMaster] getName]]} {
              set class flop_inverter
            }
          }
        }
      }
      if {$class eq "logic" && [string match BUF* $master_name]} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [dict exists $port_nets [$net getName]]} {
            set class port
          }
        }
      }
    }
    dict set classes $name $class
  }
  return $classes
}

# Worst setup slack at the outputs of one cell, in ps. A cell on no constrained path reads 1e9.
proc cell_setup_slack {inst_name} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
