source [file join [file dirname [info script]] config.tcl]

# A metal-only change on a routed database: the edit reconnects pins of existing cells, spares and version
# ties among them, and only the nets whose pins change lose their wires and are routed again. No cell is
# added, removed, moved or resized, which the stage checks before it writes anything.
set start_db [setting ECO_START $root_dir/build/flow/final.odb]
set edit_file [setting ECO_EDIT ""]
if {$edit_file eq "" || ![file exists $edit_file]} {
  error "no edit file (ECO_EDIT)"
}

read_libraries $repair_corners
read_db $start_db
read_sdc $sdc_file
set_layer_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook timer_options
run_hook trunk_layers
set block [ord::get_db_block]

# BASE LAYERS AT THE START
proc base_layers {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set start_cells [base_layers]

# EDIT COMMANDS
# Dont_touch holds the spares, their tie nets and the version ties; the edit lifts it on what it changes.
set touched_nets [dict create]
set start_pins [dict create]
set used_cells [dict create]

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]]
}

# Each touched net with its pins at the start.
proc touch_net {net} {
  if {$net ne "NULL" && ![dict exists $::touched_nets [$net getName]]} {
    $net setDoNotTouch 0
    dict set ::touched_nets [$net getName] $net
    dict set ::start_pins [$net getName] [net_pins $net]
  }
}

proc eco_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "edit: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit: $inst_name has no pin $pin"
  }
  $inst setDoNotTouch 0
  dict set ::used_cells $inst_name [[$inst getMaster] getName]
  return $iterm
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  touch_net $net
  return $net
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  touch_net [$iterm getNet]
  $iterm disconnect
}

proc eco_connect {inst_name pin net_name} {
  set iterm [eco_iterm $inst_name $pin]
  touch_net [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    error "edit: no net $net_name"
  }
  touch_net $net
  $iterm connect $net
}

# The net on a pin, so that an edit can name nets by the cells that they join.
proc eco_net_of {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "edit: no pin $inst_name/$pin"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "edit: $inst_name/$pin is open"
  }
  return [$net getName]
}

# An output pin on a net of its own, named by the edit.
proc eco_output {inst_name pin net_name} {
  eco_net $net_name
  eco_connect $inst_name $pin $net_name
  return $net_name
}

# Every load of one net moves to another.
proc eco_move_loads {from_name to_name} {
  set from [$::block findNet $from_name]
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      eco_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $to_name
    }
  }
}

# A design cell by its name under the design's own top, also where a wrapper holds the design as one
# instance (u_pzu in the 256-key top), so that an edit names cells as the 128-key netlist does.
proc eco_find {name} {
  if {[$::block findInst $name] ne "NULL"} {
    return $name
  }
  set found {}
  foreach inst [$::block getInsts] {
    set full [$inst getName]
    if {[string range $full end-[string length $name] end] eq ".$name"} {
      lappend found $full
    }
  }
  if {[llength $found] != 1} {
    error "edit: [llength $found] cells named $name under a wrapper"
  }
  return [lindex $found 0]
}

# Spare clusters by distance from a cell, nearest first, each as the prefix of its cells' names. A
# cluster's place is the mean of its cells' centres.
proc eco_clusters_near {inst_name} {
  set box [[$::block findInst $inst_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set centres [dict create]
  foreach inst [$::block getInsts] {
    if {![regexp "^${::spare_prefix}c\[0-9\]+_" [$inst getName] prefix]} {
      continue
    }
    set cell [$inst getBBox]
    set cell_x [expr {([$cell xMin] + [$cell xMax]) / 2.0}]
    set cell_y [expr {([$cell yMin] + [$cell yMax]) / 2.0}]
    dict lappend centres $prefix $cell_x $cell_y
  }
  set ranked {}
  dict for {prefix points} $centres {
    set sum_x 0.0
    set sum_y 0.0
    foreach {cell_x cell_y} $points {
      set sum_x [expr {$sum_x + $cell_x}]
      set sum_y [expr {$sum_y + $cell_y}]
    }
    set count [expr {[llength $points] / 2}]
    lappend ranked [list $prefix [expr {hypot($sum_x / $count - $x, $sum_y / $count - $y)}]]
  }
  return [lmap entry [lsort -real -index 1 $ranked] { lindex $entry 0 }]
}

# The cell that drives a net.
proc eco_driver {net_name} {
  foreach iterm [[$::block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  error "edit: net $net_name has no driver"
}

# EDIT
global_route -start_incremental
source $edit_file

# A touched net with no pin left goes, as does its wire.
foreach name [dict keys $touched_nets] {
  set net [dict get $touched_nets $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
  }
}

# BASE LAYERS CHECKED
set end_cells [base_layers]
if {$end_cells ne $start_cells} {
  set changed {}
  dict for {name cell} $end_cells {
    if {![dict exists $start_cells $name] || [dict get $start_cells $name] ne $cell} {
      lappend changed $name
    }
  }
  error "the edit changed base layers: [llength $changed] cells differ, [lrange $changed 0 4] first"
}

# ROUTE
# A net that lost a pin loses its wire and is routed again. A net that only gained pins keeps its wire, and
# the router adds the branches to the new pins, so that a leaf clock net or a reset net that an edit taps
# keeps its timing on the pins it already had. Untouched nets keep their wires unless the router must move them.
set kept_wires 0
foreach name [dict keys $touched_nets] {
  set net [dict get $touched_nets $name]
  set wire [$net getWire]
  set lost {}
  foreach pin [dict get $start_pins $name] {
    if {$pin ni [net_pins $net]} {
      lappend lost $pin
    }
  }
  if {$wire ne "NULL" && [llength $lost] == 0} {
    incr kept_wires
  } elseif {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1
set violations [regexp -all -line {^violation type:} [read [open $out_dir/eco_route_drc.rpt]]]

# Nets that router markers name are routed again; they count among the touched nets.
source [file join $flow_dir reroute.tcl]
set violations [reroute_marked_nets $out_dir/eco_route_drc.rpt 3]
foreach name $rerouted_nets {
  dict set touched_nets $name [[ord::get_db_block] findNet $name]
}

set antennas [check_antennas -report_file $out_dir/eco_antenna.rpt]
set route_check final
run_hook route_checks
global_connect

# REPORT
set report [open $out_dir/eco_edit.rpt w]
puts $report "start $start_db"
puts $report "edit $edit_file"
set spares_taken [dict filter $used_cells key $spare_prefix*]
puts $report "spares_taken [dict size $spares_taken]"
dict for {name master} [lsort -stride 2 -index 0 $spares_taken] {
  puts $report "  $name $master"
}
puts $report "cells_reconnected [expr {[dict size $used_cells] - [dict size $spares_taken]}]"
dict for {name master} [lsort -stride 2 -index 0 $used_cells] {
  if {![dict exists $spares_taken $name]} {
    puts $report "  $name $master"
  }
}
puts $report "nets_touched [dict size $touched_nets]"
foreach name [lsort [dict keys $touched_nets]] {
  puts $report "  $name"
}
puts $report "wires_kept $kept_wires"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
close $report
puts "Metal ECO: [dict size $spares_taken] spares taken, [dict size $used_cells] cells reconnected, [dict size $touched_nets] nets routed again, $violations router violations, $antennas antenna violations"

save_stage final
write_def $out_dir/final.def
write_verilog -remove_cells $physical_cells $out_dir/final.v
