source [file join [file dirname [info script]] config.tcl]

open_stage 6_cts $repair_corners
set_wire_rc -clock -layer M5
time_with_tree -placement
estimate_parasitics -placement

# REPAIR
# The tree's own cells are under dont_touch. Setup goes first, then hold at both corners with a small margin.
run_hook repair_options
repair_design
set_dont_use $setup_dont_use
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $setup_dont_use
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] inverter_pairs.tcl]
set hold_options {}
run_hook hold_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
source [file join [file dirname [info script]] hold_strings.tcl]

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage 7_repair

# REPORTS
estimate_parasitics -placement
set report $out_dir/7_repair_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $report
foreach corner $repair_corners {
  report_checks -path_delay min_max -scenes $corner -format summary -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -digits 1 >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_design_area
