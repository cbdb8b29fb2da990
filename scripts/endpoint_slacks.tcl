source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

# Worst slack at every register data pin of the routed DEF, from its SPEF, at one speed grade, corner and
# mode: setup at the slow corner, hold at the fast one. The same script runs in the flow's timer and in OpenSTA.
set mode [setting SLACK_MODE func]
set corner [setting SLACK_CORNER SS]
set def_file [setting SLACK_DEF $out_dir/final.def]
set spef_file [setting SLACK_SPEF $out_dir/final.spef]
set table [setting SLACK_OUT $out_dir/slacks_${grade}_${mode}_$corner.tsv]
set mode_sdc [grade_sdc $grade $mode]

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_def $def_file
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $mode_sdc
run_hook timer_options

set property [expr {$corner eq "FF" ? "slack_min" : "slack_max"}]
report_worst_slack -max
report_worst_slack -min
set output [open $table.part w]
puts $output "pin\t$property"
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin $property]
  if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6} {
    puts $output "[get_full_name $pin]\t[format %.2f $slack]"
  }
}
close $output
file rename -force $table.part $table
