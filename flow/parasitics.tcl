source [file join [file dirname [file normalize [info script]]] config.tcl]

set def_file [setting FLOW_DEF $out_dir/final.def]
set spef_file [setting FLOW_SPEF $out_dir/final.spef]

# LAYOUT
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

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
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file.part
file rename -force $spef_file.part $spef_file
