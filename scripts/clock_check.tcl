source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

set mode [setting CLOCK_MODE func]
set corner [setting CLOCK_CORNER SS]
set def_file [setting CLOCK_DEF $out_dir/final.def]
set spef_file [setting CLOCK_SPEF $out_dir/final.spef]
set max_insertion [setting CLOCK_MAX_INSERTION 350]
set max_skew [setting CLOCK_MAX_SKEW 80]

# DESIGN AND PARASITICS
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_def $def_file
read_sdc [grade_sdc $grade $mode]
set_propagated_clock [all_clocks]

# OpenROAD's extraction of the same DEF, made by the flow.
read_spef $spef_file

# ARRIVALS
# Late arrival of the rising edge at each clock pin, derates included, in ps. A timing report first
# runs the search that fills them in.
report_worst_slack -max
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

proc is_macro {pin} {
  return [[[ord::get_db] findMaster [get_property [$pin instance] ref_name]] isBlock]
}

set registers [dict create]
set macros [dict create]
foreach clock {core_clk axi_clk} {
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[is_macro $pin]} {
      dict set macros [get_full_name $pin] [arrival $pin]
    } else {
      dict set registers $clock [get_full_name [$pin instance]] [arrival $pin]
    }
  }
}

# EXCHANGING REGISTERS
# Registers of either clock that launch to or capture from a register of the other one.
set exchange [dict create]
dict for {inst time} [dict get $registers axi_clk] {
  dict set exchange $inst $time
  set outputs [get_pins -of_objects [get_cells $inst] -filter "direction == output"]
  set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
  set neighbours [concat [get_fanout -from $outputs -endpoints_only -flat] [get_fanin -to $inputs -startpoints_only -flat]]
  foreach pin $neighbours {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers core_clk $name]} {
      dict set exchange $name [dict get $registers core_clk $name]
    }
  }
}

# FIGURES
proc spread {times} {
  set sorted [lsort -real $times]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

set failed 0
proc figure {clock name value limit} {
  set verdict [expr {$value > $limit ? "FAIL" : "ok"}]
  if {$verdict eq "FAIL"} {
    set ::failed 1
  }
  puts [format "clock %-5s %-2s %-9s %-10s %7.1f ps  limit %s  %s" $::mode $::corner $clock $name $value $limit $verdict]
}

dict for {clock times} $registers {
  lassign [spread [dict values $times]] earliest latest
  puts [format "clock %-5s %-2s %-9s registers  %5d  arrivals %7.1f to %7.1f ps" $mode $corner $clock \
    [dict size $times] $earliest $latest]
  figure $clock insertion $latest $max_insertion
  figure $clock skew [expr {$latest - $earliest}] $max_skew
}
lassign [spread [dict values $exchange]] earliest latest
puts [format "clock %-5s %-2s %-9s registers  %5d  arrivals %7.1f to %7.1f ps" $mode $corner exchange \
  [dict size $exchange] $earliest $latest]
figure exchange skew [expr {$latest - $earliest}] $max_skew
lassign [spread [dict values $macros]] earliest latest
puts [format "clock %-5s %-2s %-9s macros     %5d  arrivals %7.1f to %7.1f ps" $mode $corner core_clk \
  [dict size $macros] $earliest $latest]

# The gated SRAM clock pins are held to the same insertion and skew as the registers.
lassign [spread [concat [dict values [dict get $registers core_clk]] [dict values $macros]]] earliest latest
figure core+sram insertion $latest $max_insertion
figure core+sram skew [expr {$latest - $earliest}] $max_skew

if {$failed} {
  puts "clock $mode $corner FAIL"
  exit 1
}
puts "clock $mode $corner PASS"
