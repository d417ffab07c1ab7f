# One stage guard on a bad input, chosen by GUARD
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set_thread_count $threads

switch $::env(GUARD) {
  constrained {
    foreach lib [concat $libs $macro_libs] { read_liberty $lib }
    read_db $results/1_floorplan.odb
    guard_read_sdc $::env(CASE_SDC)
    guard_constrained
  }
  constrained_spares {
    # A spare flop and a register of the design each lose their data input: only the register's
    # may stop the guard.
    foreach lib [concat $libs $macro_libs] { read_liberty $lib }
    read_db $results/4_place.odb
    guard_read_sdc $::env(CASE_SDC)
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
      set spare [string match $spare_prefix* [$inst getName]]
      if {$spare && ![info exists spare_flop]} {
        set spare_flop $inst
      } elseif {!$spare && ![info exists design_flop] && [string match u_issue.* [$inst getName]]} {
        set design_flop $inst
      }
    }
    foreach inst [list $spare_flop $design_flop] {
      puts "case: [$inst getName]/D left open"
      [$inst findITerm D] disconnect
    }
    guard_constrained
  }
  unmatched {
    foreach lib [concat $libs $macro_libs] { read_liberty $lib }
    read_db $results/1_floorplan.odb
    guard_read_sdc $::env(CASE_SDC)
  }
  macros - supplies {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $::env(CASE_DEF)
    # The kit's grid equals one database unit, so no location can miss it.
    # The case sets a 5 nm grid, as on other kits, to reach that rule.
    if {$::env(GUARD) eq "macros"} {
      [[ord::get_db] getTech] setManufacturingGrid 5
    }
    guard_$::env(GUARD)
  }
  default {
    error "unknown guard $::env(GUARD)"
  }
}
puts "guard passed"
