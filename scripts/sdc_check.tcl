# The timer alone has no thread setting, which the layout's settings make.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

set mode [setting VIEWS_MODE func]
set corners [setting VIEWS_CORNERS {SS TT FF}]
set views_dir [setting VIEWS_OUT $root_dir/build/views]
set sdc_file $views_dir/[view_sdc_name $grade]_$mode.sdc
set work_dir $views_dir/sdc

# ONE FILE
# The delivered file must stand alone.
set file [open $sdc_file]
set text [read $file]
close $file
foreach line [split $text \n] {
  if {[regexp {^\s*(source|read_sdc|include)\s} $line]} {
    error "$sdc_file reads another file: $line"
  }
}

# DESIGN
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
puts "sdc_check: libraries read"
read_verilog $views_dir/$top_module.v
link_design $top_module
foreach corner $corners {
  read_spef -corner $corner $views_dir/${top_module}_$corner.spef
}

# CONSTRAINTS
read_sdc $sdc_file
write_sdc -no_timestamp -digits 6 $work_dir/${grade}_${mode}_delivered.sdc

# SAME AS SIGN-OFF
# The timer must hold the same constraints as after the committed files, read as sign-off reads them. The
# timer writes some groups of them in no fixed order, so the lines are compared sorted.
proc timer_lines {path} {
  set file [open $path]
  set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^#}]
  close $file
  return [lsort $lines]
}
set committed [timer_lines $work_dir/${grade}_${mode}_committed.sdc]
set delivered [timer_lines $work_dir/${grade}_${mode}_delivered.sdc]
set count [expr {max([llength $committed], [llength $delivered])}]
for {set index 0} {$index < $count} {incr index} {
  if {[lindex $committed $index] ne [lindex $delivered $index]} {
    puts "sdc_check $grade $mode FAIL: the timer's constraints differ from those of the committed files"
    puts "  committed: [lindex $committed $index]"
    puts "  delivered: [lindex $delivered $index]"
    exit 1
  }
}
puts "sdc_check $grade $mode PASS: [llength [all_clocks]] clocks, [llength $delivered] lines of constraints, the same as the committed files give"
