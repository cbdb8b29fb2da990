source [file join [file dirname [file normalize [info script]]] config.tcl]

set views_dir [setting VIEWS_OUT $root_dir/build/views]
set corners [setting VIEWS_CORNERS {SS TT FF}]
file mkdir $views_dir

# LAYOUT
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $out_dir/final.def

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, and the extractor would take them as shorts. They get
# the platform's values (kilohm there, ohm in the database), as sign-off's extraction does.
set rc_file [open $platform_dir/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohm]} {
    [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohm * 1000.0}]
  }
}
close $rc_file

# EXTRACTION
# The kit has one set of rules, so each timing corner gets a file of its own with the same extraction, as
# in sign-off.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  set spef_file $views_dir/${top_module}_$corner.spef
  write_spef $spef_file.part
  file rename -force $spef_file.part $spef_file
}
