# The timer alone has no thread setting, which the layout's settings make.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

set corner [setting ABUT_CORNER SS]
set source [setting ABUT_SOURCE model]
set views_dir [setting VIEWS_OUT $root_dir/build/views]
set liberty_file [setting ABUT_LIBERTY $views_dir/${top_module}_$corner.lib]
set min_slack [setting ABUT_MIN_SLACK 0]
set work_dir $views_dir/abut
file mkdir $work_dir

# Setup is judged at the slow corner and hold at the fast one.
set path_delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$path_delay eq "max" ? "setup" : "hold"}]

# PAIR OF INSTANCES
# The west instance's east chain outputs drive the east instance's west chain inputs, pin to pin. The pair
# keeps the clocks, the scan enable and the outer ends of the chains as its ports; every other pin of the
# two instances is left open, so only the chains cross between them.
set netlist [open $out_dir/final.v]
set header [read $netlist 100000]
close $netlist
set ranges [dict create]
set directions [dict create]
foreach {match direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $header] {
  dict set ranges $name $range
  dict set directions $name $direction
}

set clock_ports {core_clk axi_clk}
set links [dict create]
dict for {name direction} $directions {
  if {$direction eq "output" && [regexp {^k([a-z])e_(.*)$} $name -> chain rest]} {
    set input k${chain}w_$rest
    if {![dict exists $directions $input]} {
      error "chain output $name has no input $input on the west edge"
    }
    dict set links $name $input
  }
}
if {![dict size $links]} {
  error "no chain ports found in $out_dir/final.v"
}

set ports [concat $clock_ports scan_en [dict values $links] [dict keys $links]]
set west_pins {}
set east_pins {}
set lines {}
foreach name [concat $clock_ports scan_en] {
  lappend lines "  input $name;"
  lappend west_pins ".$name\($name\)"
  lappend east_pins ".$name\($name\)"
}
dict for {output input} $links {
  set range [dict get $ranges $output]
  lappend lines "  input $range $input;" "  output $range $output;" "  wire $range west_$output;"
  lappend west_pins ".$input\($input\)" ".$output\(west_$output\)"
  lappend east_pins ".$input\(west_$output\)" ".$output\($output\)"
}
set pair_file $work_dir/pzu_pair_${grade}_${source}_$corner.v
set file [open $pair_file w]
puts $file "module pzu_pair ([join $ports {, }]);"
puts $file [join $lines \n]
puts $file "  $top_module u_west ([join $west_pins {, }]);"
puts $file "  $top_module u_east ([join $east_pins {, }]);"
puts $file "endmodule"
close $file

# DESIGN
# From the views, each instance is one Liberty cell. Flat, both instances are the routed netlist, each with
# the block's extracted parasitics under its own instance name.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {$source eq "model"} {
  read_liberty $liberty_file
} else {
  read_verilog $out_dir/final.v
}
read_verilog $pair_file
link_design pzu_pair
if {$source eq "netlist"} {
  foreach instance {u_west u_east} {
    read_spef -path $instance $views_dir/${top_module}_$corner.spef
  }
}

# CONSTRAINTS
# The block's functional constraints at one speed grade, read at the pair's ports, so their patterns for the
# open pins match nothing. Both instances' clock ports hang on one ideal clock, so each instance brings only
# its own insertion, and no driver stands at the clock ports. Only the paths between the instances are judged.
# The constraints' derates stand for the chip's own: from the views they fall once on each instance's
# arcs, and flat on every cell and net inside the instances.
set ::writing_views 1
read_sdc [grade_sdc $grade func]
set_propagated_clock [all_clocks]

# CHAIN PATHS
# The worst path through each bit of the chains between the instances, taken at the east instance's pins:
# flat, the nets between the instances join only hierarchical pins, which a -through on the net misses.
set report_file $work_dir/${grade}_${source}_$corner.rpt
set report [open $report_file w]
puts $report "Chain paths between two abutted instances of the $grade part, $check at $corner, timed from the [expr {$source eq "model" ? "timing views" : "netlists with their parasitics"}]\n"
set worst ""
set worst_pin ""
set missing {}
set count 0
set chain_pins {}
foreach input [dict values $links] {
  if {[regexp {^\[(\d+):(\d+)\]$} [dict get $ranges $input] -> high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} {
      lappend chain_pins "u_east/$input\[$bit\]"
    }
  } else {
    lappend chain_pins u_east/$input
  }
}
foreach pin $chain_pins {
  set ends [find_timing_paths -through [get_pins $pin] -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    lappend missing $pin
    continue
  }
  set end [lindex $ends 0]
  set slack [sta::time_sta_ui [$end slack]]
  incr count
  puts $report [format "%-24s %-56s %9.2f ps" $pin [get_full_name [$end pin]] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_pin $pin
  }
}
puts $report ""
if {$worst_pin ne ""} {
  puts $report "worst $check slack [format %.2f $worst] ps through $worst_pin"
  close $report
  report_checks -through [get_pins $worst_pin] -path_delay $path_delay -format full_clock_expanded \
    -fields {slew cap} -digits 2 >> $report_file
} else {
  close $report
}

# VERDICT
# A bit of the chains without a timed path fails, as does any slack under the limit.
set summary "abut_check $grade $source $corner $check"
if {![llength $missing] && $count && $worst >= $min_slack} {
  puts "$summary PASS: $count chain bits, worst slack [format %.2f $worst] ps ($worst_pin)"
  exit 0
}
if {[llength $missing]} {
  puts "$summary FAIL: [llength $missing] chain bits without a timed path: [lrange $missing 0 4]"
} elseif {!$count} {
  puts "$summary FAIL: no chain paths"
} else {
  puts "$summary FAIL: worst slack [format %.2f $worst] ps ($worst_pin), limit $min_slack ps"
}
exit 1
