source [file join [file dirname [info script]] config.tcl]

open_stage 7_repair $repair_corners
run_hook trunk_layers

# GLOBAL ROUTE
global_route -congestion_report_file $out_dir/8_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Wires on their real layers read slower than the placement's estimate; the repaired nets are routed again.
# Hold is left to the ECO round: on global routes the east half of the clock H reads 12.5 to 13.4 ps later at FF
# than it does once routed and extracted, so hold repair here pads paths that meet hold in the end.
time_with_tree -global_routing
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
run_hook repair_options
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_vt_swap
source [file join [file dirname [info script]] inverter_pairs.tcl]
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/8_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ANTENNAS
set antennas [check_antennas -report_file $out_dir/8_antenna.rpt]
puts "Antenna violations on global routes: $antennas"

save_stage 8_grt

# REPORTS
set report $out_dir/8_grt_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_tns -max -digits 1
report_tns -min -digits 1
