# Floorplan: outline, macros, pins and taps
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $libs $macro_libs] { read_liberty $lib }
read_verilog $netlist
link_design $design
guard_read_sdc $sdc_file
guard_constrained

# Cell and macro area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    set macro_width([$master getName]) $width
    set macro_height([$master getName]) $height
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

# Core size from the target utilization, but never less than the two bank
# rows with their strip, or the banks, the observe registers and the buffer
# side by side.
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set least_height [expr {2 * $macro_height($bank_master) + $bank_strip_min}]
if {$core_height < $least_height} {
  set core_height $least_height
}

# Rows start on a multiple of the row height and M4 tracks repeat every
# 48 nm, so the margin is 2.16 um. The north bank row is flush with the core
# edge, and its flipped pins fall on M4 tracks only for a row count of 4 mod 8.
set rows [expr {int(ceil($core_height / $row_height))}]
while {$rows % 8 != 4} {
  incr rows
}
set core_height [expr {$rows * $row_height}]

set least_width [expr {3 * (2 * $macro_width($bank_master) + $bank_channel) + $bank_buffer_gap \
  + 2 * (2 * $macro_width($buffer_master) + $buffer_channel) + $buffer_east_margin}]
set core_width [expr {max($core_area / $core_height, $least_width)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# A grade with an outline of its own takes it as it stands, if it holds the macros and rows as above
if {[llength $core_size] == 2} {
  lassign $core_size fixed_width fixed_height
  set fixed_rows [expr {int(round($fixed_height / $row_height))}]
  if {$fixed_width < $least_width || $fixed_height < $least_height || $fixed_rows % 8 != 4
      || abs($fixed_rows * $row_height - $fixed_height) > 1e-6
      || abs(round($fixed_width / $site_width) * $site_width - $fixed_width) > 1e-6} {
    error "floorplan: the outline $fixed_width x $fixed_height um does not hold the macros on whole rows and sites"
  }
  set core_width $fixed_width
  set core_height $fixed_height
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source [file dirname [info script]]/macros.tcl
source [file dirname [info script]]/fences.tcl
source [file dirname [info script]]/pins.tcl

# Taps and keep-outs
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y

# Report
file mkdir $results/reports
set report [open $results/reports/floorplan.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

guard_macros
write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
