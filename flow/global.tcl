source [file join [file dirname [info script]] config.tcl]
source $flow_dir/regions.tcl

open_stage 2_pdn

# Timing-driven from the start: a run that starts from settled places never reaches its timing passes.
place_with_regions {
  global_placement -timing_driven -routability_driven -density $place_density -skip_io
} {
  global_placement -incremental -timing_driven -routability_driven -density $place_density -skip_io
}

save_stage 3_global
