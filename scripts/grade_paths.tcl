source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

# The worst path to every failing end (or every end under PATHS_SLACK_MAX ps) of a routed DEF, from its SPEF, at one corner and under one SDC (a
# speed grade and mode), in OpenSTA: setup at the slow corner, hold at the fast one. scripts/grade_paths.py
# groups the ends by unit and path kind. With PATHS_DB a layout stage's database is read in its place, timed
# on estimated wires: the placement's (ideal clocks) or, once the tree is built, the global routes'.
set corner [setting PATHS_CORNER SS]
set sdc [setting PATHS_SDC $root_dir/constraints/pzu_1g25_func.sdc]
set def_file [setting PATHS_DEF $out_dir/final.def]
set spef_file [setting PATHS_SPEF $out_dir/final.spef]
set db_file [setting PATHS_DB ""]
set report [setting PATHS_OUT $out_dir/paths_$corner.rpt]
set limit [setting PATHS_LIMIT 30000]
set slack_max [setting PATHS_SLACK_MAX 0.0]

if {$db_file ne ""} {
  read_libraries [list $corner]
  read_db $db_file
  read_sdc $sdc
  set_layer_parasitics
  if {[string match *_place* [file tail $db_file]]} {
    estimate_parasitics -placement
  } else {
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    read_sdc $sdc
  }
} else {
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_def $def_file
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef_file
  set ::clock_tree_built 1
  read_sdc $sdc
}

set path_delay [expr {$corner eq "FF" ? "min" : "max"}]
puts "paths: corner $corner sdc [file tail $sdc]"
report_worst_slack -$path_delay -digits 2
report_tns -$path_delay -digits 2
report_checks -path_delay $path_delay -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max \
  -fields {fanout input_pins} -digits 2 > $report.part
file rename -force $report.part $report
