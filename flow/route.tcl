source [file join [file dirname [info script]] config.tcl]

open_stage 8_grt $repair_corners
run_hook trunk_layers

# DETAILED ROUTE
detailed_route -output_drc $out_dir/9_route_drc.rpt -verbose 1
set violations [regexp -all -line {^violation type:} [read [open $out_dir/9_route_drc.rpt]]]
puts "Router violations: $violations"

save_stage 9_route
write_def $out_dir/9_route.def

# The routed design is timed in the ECO stage, from OpenROAD's extraction of this DEF.
report_design_area
