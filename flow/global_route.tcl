source [file join [file dirname [info script]] config.tcl]

open_stage 7_repair $repair_corners
run_hook trunk_layers

# GLOBAL ROUTE
global_route -congestion_report_file $out_dir/8_congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Slew, capacitance and fanout only; the repaired nets are routed again. Setup and hold are left to the ECO
# round, which times the routed extraction. On global routes the east half of the clock H reads 12.5 to
# 13.4 ps later at FF than once routed (run 038), and after its setup repair the worst setup read 28 to 42 ps
# below the routed figure in five layouts of run 039, where that repair had bought up to 516 buffers.
time_with_tree -global_routing
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
run_hook repair_options
repair_design
source [file join [file dirname [info script]] inverter_pairs.tcl]
source [file join [file dirname [info script]] hold_strings.tcl]
detailed_placement
# The last congestion report is that of the saved routes; the overflow counts printed before it follow each
# extra iteration of the first routing.
global_route -end_incremental -congestion_report_file $out_dir/8_congestion.rpt -verbose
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
