source [file join [file dirname [info script]] config.tcl]

open_stage 8_grt $repair_corners
run_hook trunk_layers

# DETAILED ROUTE
detailed_route -output_drc $out_dir/9_route_drc.rpt -verbose 1
source [file join $flow_dir reroute.tcl]
set violations [reroute_marked_nets $out_dir/9_route_drc.rpt 3]
puts "Router violations: $violations"

save_stage 9_route
write_def $out_dir/9_route.def

# The routed design is timed in the ECO stage, from OpenROAD's extraction of this DEF.
report_design_area
