# The timer alone has no thread setting, which the layout's settings make.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

set corner [setting ARC_CORNER SS]
set side [setting ARC_SIDE netlist]
set views_dir [setting VIEWS_OUT $root_dir/build/views]
set liberty_file [setting ARC_LIBERTY $views_dir/${top_module}_$corner.lib]
set slews [setting ARC_SLEWS {0 40}]
set work_dir $views_dir/arcs
file mkdir $work_dir

# DESIGN
# The model side puts the view under a top of its own, with the block's ports, so that the same constraints
# reach both sides by the same names.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {$side eq "netlist"} {
  read_verilog $out_dir/final.v
  link_design $top_module
  read_spef $views_dir/${top_module}_$corner.spef
} else {
  set netlist [open $out_dir/final.v]
  set header [read $netlist 100000]
  close $netlist
  set declarations [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $header]
  set names {}
  set lines {}
  foreach {match direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range $name;"
  }
  set wrapper $work_dir/pzu_arc_top_$corner.v
  set file [open $wrapper w]
  puts $file "module pzu_arc_top ([join $names {, }]);"
  puts $file [join $lines \n]
  puts $file "  $top_module u_block ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
  puts $file "endmodule"
  close $file
  read_liberty $liberty_file
  read_verilog $wrapper
  link_design pzu_arc_top
}

# CONSTRAINTS
# The views are written without the clock port's driver and without the derates, so both sides read the
# constraints that way, and every arc is compared as the view holds it. Port delays stay as the constraints
# give them: every figure below is taken relative to its own port. No arc depends on the period, so the
# check runs once, with the layout's speed grade.
set ::writing_views 1
read_sdc [grade_sdc $grade func]
set_propagated_clock [all_clocks]
unset_timing_derate

set table_file $work_dir/${corner}_$side.tsv
set table [open $table_file.part w]
# The worst figure of each arc: the earliest of an early one, the latest or largest of the others.
proc record {kind port clock edge value} {
  set key [list $::slew $kind $port $clock $edge]
  set worst [expr {[string match *_early $kind] ? "min" : "max"}]
  if {[dict exists $::figures $key]} {
    set value [tcl::mathfunc::$worst $value [dict get $::figures $key]]
  }
  dict set ::figures $key $value
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

set data_ports [all_inputs -no_clocks]

foreach slew $slews {
  set figures [dict create]
  set_input_transition $slew [all_inputs]

  # INPUT CHECKS
  # Setup is the data delay less the capture clock's latency plus the register's setup time, hold the
  # latency less the data delay plus the hold time. The worst end of each capture clock counts.
  foreach port $data_ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        if {[$end is_output_delay]} {
          set kind [expr {[$end min_max] eq "max" ? "through_late" : "through_early"}]
          record $kind $name [get_name [$end target_clk]] $edge [ps $data]
          continue
        }
        if {![$end is_check]} {
          continue
        }
        set latency [$end target_clk_delay]
        if {[$end min_max] eq "max"} {
          record setup $name [get_name [$end target_clk]] $edge [ps [expr {$data - $latency + [$end margin]}]]
        } else {
          record hold $name [get_name [$end target_clk]] $edge [ps [expr {$latency - $data + [$end margin]}]]
        }
      }
    }
  }

  # CLOCK TO OUTPUT
  # Both clocks rise at time 0 of their waveforms, so the arrival at the port is the arc's delay.
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
          set kind [expr {[$end min_max] eq "max" ? "output_late" : "output_early"}]
          record $kind $name [get_name $clock] $edge [ps [[$end path] arrival]]
        }
      }
    }
  }

  dict for {key value} $figures {
    puts $table [join [concat $key [format %.3f $value]] \t]
  }
}

# CLOCK INSERTION
# The views give the insertion as the earliest and latest clock pin of a register or macro. The model side
# gives it as the internal latency.
foreach slew $slews {
  set figures [dict create]
  set_input_transition $slew [all_inputs]
  if {$side eq "netlist"} {
    # Arrivals are read from the timer's graph, which a search must fill first.
    sta::worst_slack_cmd max
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      foreach edge {rise fall} {
        set offset [ps [$clock time $edge]]
        set times {}
        foreach pin [all_registers -clock_pins -rise_clock $clock] {
          foreach limit {min max} {
            set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $limit]
            if {$path ne "NULL"} {
              lappend times [expr {[ps [$path arrival]] - $offset}]
            }
          }
        }
        if {[llength $times]} {
          set times [lsort -real $times]
          record insertion_early $clock_name $clock_name $edge [lindex $times 0]
          record insertion_late $clock_name $clock_name $edge [lindex $times end]
        }
      }
    }
  } else {
    with_output_to_variable report { report_clock_latency -include_internal_latency -digits 4 }
    set clock_name ""
    foreach line [split $report \n] {
      if {[regexp {^Clock (\S+)} $line -> clock_name]} continue
      if {[regexp {^(rise|fall) -> } $line -> edge]} continue
      if {[regexp {^\s*(\S+)\s+(\S+)\s+internal clock latency} $line -> early late]} {
        record insertion_early $clock_name $clock_name $edge $early
        record insertion_late $clock_name $clock_name $edge $late
      }
    }
  }

  dict for {key value} $figures {
    puts $table [join [concat $key [format %.3f $value]] \t]
  }
}

close $table
file rename -force $table_file.part $table_file
puts "arc_check $side $corner: [llength $data_ports] data inputs, [llength [all_outputs]] outputs, [llength [all_clocks]] clocks"
