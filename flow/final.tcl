source [file join [file dirname [info script]] config.tcl]

open_stage 10_eco

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set antennas [check_antennas -report_file $out_dir/final_antenna.rpt]
puts "Final: antenna violations $antennas"
set route_check final
run_hook route_checks
set markers [regexp -all -line {^violation type:} [read [open $out_dir/final.drc.rpt]]]
if {$markers > 0} {
  error "the routed design keeps $markers router markers ($out_dir/final.drc.rpt)"
}

# A net named like an instance loses its parasitics in a SPEF reader.
set instance_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set instance_names [$inst getName] 1
}
foreach net [[ord::get_db_block] getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    error "net [$net getName] has the name of an instance"
  }
}

save_stage final
write_def $out_dir/final.def
write_verilog -remove_cells $physical_cells $out_dir/final.v
