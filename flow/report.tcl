source [file join [file dirname [info script]] config.tcl]

# One speed grade, corner and mode a session, as sign-off times them.
set corner [setting FLOW_CORNER SS]
set mode [setting FLOW_MODE func]
set mode_sdc [grade_sdc $grade $mode]
set sdc_file $mode_sdc
open_stage final [list $corner]
time_with_tree $out_dir/final.spef $mode_sdc

set report $out_dir/final_${grade}_${mode}_$corner.rpt
set path_delay [expr {$corner eq "FF" ? "min" : "max"}]
report_checks -path_delay $path_delay -group_path_count 10 -format full_clock_expanded -digits 1 > $report
report_checks -path_delay min_max -format summary -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_latency -digits 1 >> $report
puts "Timing $grade $mode $corner:"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
