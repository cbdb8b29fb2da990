source [file join [file dirname [info script]] config.tcl]

read_libraries
read_verilog $netlist_file
link_design $top_module

# AREA FROM THE NETLIST
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# Die and core as fixed at RTL freeze; the utilization of this netlist is reported against them.
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

set report [open $out_dir/floorplan.rpt w]
puts $report [format "cell_area_um2 %.2f" $cell_area]
puts $report [format "macro_area_um2 %.2f" $macro_area]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "utilization_pct %.2f" [expr {100 * $utilization}]]
close $report
puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

# TRACKS
# Same pitches as the platform; M2 carries seven tracks in every row pair, M8 and M9 stay on the bump layer grid.
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
foreach layer {M8 M9 Pad} {
  make_tracks $layer -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
}

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo
source $flow_dir/short_rows.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

source $flow_dir/scan_swap.tcl
source $flow_dir/spares.tcl
global_connect

save_stage 1_floorplan
