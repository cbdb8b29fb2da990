source [file join [file dirname [file normalize [info script]]] config.tcl]

set corner [setting VIEWS_CORNER SS]
set views_dir [setting VIEWS_OUT $root_dir/build/views]
set liberty_file $views_dir/${top_module}_$corner.lib
file mkdir $views_dir

# DESIGN
# One corner a session. With several loaded, every view would get the slow corner's clock-to-output.
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_db $out_dir/final.odb
read_spef $views_dir/${top_module}_$corner.spef

# CONSTRAINTS
# The functional constraints without the ports' drivers: a driver on the clock port would count its delay
# into every arc, and the array's own tree drives that port. They leave scan_en free here, so that the view
# carries its setup and hold arcs. Port budgets count from the built tree, as in sign-off; the view itself
# sets port delays aside. The printed setup slack includes scan_en at the functional period, which the
# shift mode times at 5 ns. The arcs do not depend on the period, so one set of views serves both speed
# grades, written with the layout's grade.
set ::writing_views 1
set ::clock_tree_built 1
read_sdc [grade_sdc $grade func]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING VIEW
# The view is timed as sign-off's timer reads the netlist (the hook sets how gate inputs on one net count).
run_hook timer_options
# Every arc is written without the block's derates, so the chip derates each instance once, with its own
# figures. With the derates left in, the checks would carry them and the clock-to-output arcs would not.
unset_timing_derate
write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $liberty_file.part
file rename -force $liberty_file.part $liberty_file
