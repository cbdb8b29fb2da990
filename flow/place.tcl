source [file join [file dirname [info script]] config.tcl]

open_stage 4_scan

# PORT BUFFERS
# Every switching port meets a buffer of its own, so that no port drives or is driven by logic directly.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell

# The scan enable tree is built by hand; repair may size around it but not take it apart.
set_dont_touch [get_cells scan_enable_*]

# REPAIR
# Cells keep the threshold voltage of synthesis here, so the margin stays for the clock tree and the routes.
estimate_parasitics -placement
run_hook repair_options
repair_design
repair_timing -setup -skip_vt_swap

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
