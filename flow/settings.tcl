# Layout settings for dte_top, by stage of the flow

set design dte_top
set platform $::env(FLOW_HOME)/platforms/asap7
set results [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/pnr"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/syn/dte_top.v"}]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/dte_func.sdc"}]
set threads [expr {[info exists ::env(PNR_THREADS)] ? $::env(PNR_THREADS) : 4}]

# Kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set libs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}${vt}VT_SS_nldm_${date}.lib.gz
  }
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
set fast_libs {}
foreach vt {R L SL} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} date {211120 220122 211120 211120} {
    lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_${group}${vt}VT_FF_nldm_${date}.lib.gz
  }
  lappend fast_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_FF_nldm_220123.lib
}
set macro_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib]
set rc_script $platform/setRC.tcl

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 0.52
set aspect_ratio 1.5
set core_margin 2.16

# Macros
set bank_master fakeram_256x128
set buffer_master fakeregfile_128x64
set bank_channel 20.0
set bank_strip_min 12.0
set buffer_channel 12.0
set bank_buffer_gap 20.0
# Keeps the edges of the upper buffer row off the M6 straps
set buffer_row_gap 6.3
set buffer_south_margin 10.0
set buffer_east_margin 24.0
set macro_halo_x 2.0
set macro_halo_y 2.0
set tie_high_master TIEHIx1_ASAP7_75t_R
set tie_pin_distance 5.0

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set observe_pin_span {170.0 185.0}
set clock_pin_span 6.0

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 24.0

# Routing layers
set signal_layer_min M2
set signal_layer_max M7
set clock_layer_min M4
set power_only_layers {M8 M9}

# Power grid
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.300}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.48 pitch 21.6 offset 2.0}
set mesh_m8 {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
set mesh_m9 {width 1.6 spacing 1.6 pitch 10.8 offset 4.0}
# Keeps the last M5 pair inside the supply pins of both macro widths
set macro_strap_offset 1.0
# Copy buffer straps stop 1 um (M5) and 2 um (M7) short of either macro
# edge, so that they stay clear of the pin ends in both orientations.
set buffer_strap_m5 {width 0.12 spacing 0.072 pitch 1.35 offset 1.0 count 5}
set buffer_strap_m7 {width 0.544 spacing 0.48 pitch 2.7 offset 2.3 count 2}
# Inside the row keep-out, so that the first rail beside a macro still meets
# the core straps
set macro_grid_halo 1.0

# Scan
set scan_chains 16
set scan_clocks {core_clk cxl_clk}
set scan_chains_by_clock {core_clk 15 cxl_clk 1}
# Rising-edge flops only: a falling-edge flop would need a lockup latch in
# its chain, so the swap stops on one.
set scan_swap {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_strip_rows 10
set sync_first_stage_patterns {*meta_q*}
set async_inputs {core_rst_n cxl_rst_n}

# Placement
# Repair may take SLVT cells, up to the specification's share of all cells
set slvt_limit 0.28
set place_density 0.60
set place_density_first 0.60
set max_fanout 24

# Keep-out on the pin side of each copy buffer macro, from the tree on
set buffer_pin_keep_out 4.0

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Port registers must sit within 30 ps of the mean arrival, and they lie on
# all three core branches, so the whole tree is held to that skew.
set clock_max_skew 30
# Root gates sit this far inside the core edge beside their clock port
set root_gate_inset 3.0

# Input ports that meet logic and the scan outputs get this buffer, the driver that the
# constraints assume
set port_buffer_cell BUFx2_ASAP7_75t_R

# Timing repair
set hold_margin 20
set setup_margin 0

# Leakage recovery
# Setup slack kept at SS at every endpoint, in ps (Specification, Leakage recovery)
set recover_guard 25
# The 1 GHz grade's band, from the flow's timing against sign-off's on that grade's own layouts
# before recovery, and at least 10 ps
set recover_guard_1g 25
# The spare layout's band, derived the same way on its own layout before recovery
set recover_guard_sp 25
# Swapped flops load the frozen tree a little differently, so hold may settle this much below the
# repair margin
set recover_hold_drift 1.0
# An endpoint already under the guard band keeps its 1.1 slack, less this drift from loads that
# no path of its own shows
set recover_setup_drift 0.5
# Where no swapped cell on a failing path, on its nets or on its flops' clock leaves explains it,
# the recovery looks this many gates behind the side inputs of the path's gates
set recover_side_depth 3
# Swapped cells looked up by the database's names (see flow/recover.tcl)
set recover_db_names 1
# Rounds of a settling step that step back only the worst path of each endpoint below its floor;
# later rounds take every path under the floor to it (flow/recover.tcl). No recovery of run S22
# settled in more than 18 rounds.
set recover_narrow_rounds 20
# Slack windows of the bulk passes, in ps
set recover_windows {400 250 160 110 80 60 45 35}

# Routing
set global_route_adjustment 0.15
# Global routing capacity taken out along each copy buffer pin edge
set pin_edge_band 3.0
set pin_edge_adjustment {M4 0.5 M5 0.5}
set detailed_route_end_iteration 64
set reroute_rounds 4
set reroute_window_um 1.5
# Calls that reroute only the nets of markers left after the rounds: the 1 GHz grade sets 2
set route_closing_calls 0
# Closing calls also take out the nets whose wires pass by a marker: the spare layout sets 1
set route_closing_wires 0
# Fill of every threshold voltage, since a gap takes the implant of its
# neighbours
set fill_masters {}
foreach vt {R L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Speed grade and slot
# Every layout takes the slot's outline, core 278.100 x 186.840 um at a margin of 2.16 um, and the
# slot's pins, so that every revision fits the same slot. The 1 GHz grade (DTE_GRADE=1g) keeps its
# own guard band for the leakage recovery (Specification, 1 GHz speed grade).
set grade [expr {[info exists ::env(DTE_GRADE)] ? $::env(DTE_GRADE) : "900m"}]
set core_size {278.100 186.840}
# Table of the slot's pins (flow/slot_pins.tcl), read in place of placing them
set slot_pins [file join [file dirname [file normalize [info script]]] .. grade slot_pins.tsv]
# An ECO on a routed database may change the threshold voltage of base cells in place (same
# footprint and pins, no move), where new paths still miss setup after repair of the new cells.
set eco_base_flavour_swaps 0
if {$grade eq "1g"} {
  set eco_base_flavour_swaps 1
  set route_closing_calls 2
  set recover_guard $recover_guard_1g
} elseif {$grade ne "900m"} {
  error "settings: unknown speed grade $grade"
}

# Spare cells (DTE_SPARES=1): a base-layer set that can take the final revision as a metal-only
# change. The layout places spare
# groups on a grid after the first global placement, with a cluster for the final revision beside
# the claim queue and the issue sequencer (Specification, Release 1.4).
set spares [expr {[info exists ::env(DTE_SPARES)] ? $::env(DTE_SPARES) : 0}]
set spare_prefix spare_
set spare_share 0.02
set spare_group_masters {}
foreach name {INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1 AO22x1 SDFHx1
              TIELOx1 TIEHIx1} {
  lappend spare_group_masters ${name}_ASAP7_75t_R
}
set spare_flop_clock_port core_clk
set spare_macro_keep_out 4.0
set spare_cluster_file [file join [file dirname [file normalize [info script]]] .. spare cluster.tsv]
set spare_cluster_block 4
set spare_tie_low_master TIELOx1_ASAP7_75t_R
# The paths that the final revision lengthens are laid out this much short of the clock, so that
# the metal-only change, which can resize nothing, finds them fast enough (Specification, Release 1.4)
set spare_budget_file [file join [file dirname [file normalize [info script]]] .. spare budget.tsv]
set spare_eco_budget 200
if {$spares} {
  if {$grade ne "900m"} {
    error "settings: spares are planned for the 900 MHz grade only"
  }
  set route_closing_calls 2
  set route_closing_wires 1
  set recover_guard $recover_guard_sp
}

# Stage guards
source [file join [file dirname [info script]] guards.tcl]

# The ECO's budget on the spare layout: paths through the base pins that the patch reads or drives
proc read_eco_budget {} {
  if {!$::spares} return
  set limit [expr {[get_property [get_clocks core_clk] period] - $::spare_eco_budget}]
  set count 0
  set input [open $::spare_budget_file]
  while {[gets $input line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign [split $line \t] kind name
    if {$kind ne "through"} {
      error "unreadable line in $::spare_budget_file: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq {}} continue
    set_max_delay $limit -through $pin
    incr count
  }
  close $input
  puts "budget: paths through $count pins of the final revision's patch timed at $limit ps"
}

# Stage start from a saved database
proc load_stage {database} {
  set_thread_count $::threads
  foreach lib [concat $::libs $::macro_libs] { read_liberty $lib }
  read_db $database
  guard_read_sdc $::sdc_file
  read_eco_budget
  source $::rc_script
}

# Stage start at both corners: slow for setup and hold, fast for hold
proc load_stage_corners {database} {
  set_thread_count $::threads
  define_corners slow fast
  foreach lib [concat $::libs $::macro_libs] { read_liberty -corner slow $lib }
  foreach lib [concat $::fast_libs $::macro_libs] { read_liberty -corner fast $lib }
  read_db $database
  guard_read_sdc $::sdc_file
  read_eco_budget
  source $::rc_script
}

# Constraints behind a built tree: port budgets then count from the mean
# clock arrival at the registers, so parasitics must be in place first.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  guard_read_sdc $::sdc_file
  read_eco_budget
  set_propagated_clock [all_clocks]
}
