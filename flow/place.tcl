source [file join [file dirname [info script]] config.tcl]

open_stage 4_scan

# PORT BUFFERS
# Every switching port meets a buffer of its own, so that no port drives or is driven by logic directly.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# The scan enable tree is built by hand; repair may size around it but not take it apart.
set_dont_touch [get_cells scan_enable_*]

# REPAIR
# Setup repair may take a cell to SLVT, which costs leakage but no area.
estimate_parasitics -placement
run_hook repair_options
repair_design
set_dont_use $setup_dont_use
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $setup_dont_use
set_dont_use $dont_use_cells

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
run_hook post_place
global_connect

save_stage 5_place
write_def $out_dir/placed.def
write_verilog -remove_cells $physical_cells $out_dir/placed.v

# REPORTS
estimate_parasitics -placement
set report $out_dir/5_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
