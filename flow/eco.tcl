source [file join [file dirname [info script]] config.tcl]

open_stage 9_route $repair_corners
run_hook trunk_layers

# TIMING BEFORE
# OpenROAD's extraction of the routed DEF, as sign-off reads it, so that repair works on sign-off's paths.
time_with_tree $out_dir/9_route.spef
puts "ECO start:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min_max -format summary -digits 1 > $out_dir/10_eco_before.rpt
foreach corner $repair_corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 20 -format end -digits 1 >> $out_dir/10_eco_before.rpt
}

# REPAIR
# Changed cells are placed legally; their nets lose their wires and are routed again, the others stay.
global_route -start_incremental
repair_design
set_dont_use $setup_dont_use
repair_timing -setup -setup_margin $eco_setup_margin
unset_dont_use $setup_dont_use
set_dont_use $dont_use_cells
set hold_options {}
run_hook hold_options
repair_timing -hold -hold_margin $eco_hold_margin {*}$hold_options
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $out_dir/10_eco_drc.rpt -verbose 1
source [file join $flow_dir reroute.tcl]
set violations [reroute_marked_nets $out_dir/10_eco_drc.rpt 3]
puts "ECO: router violations $violations"

save_stage 10_eco
report_design_area
