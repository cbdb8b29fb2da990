source [file join [file dirname [info script]] config.tcl]

open_stage 5_place
set block [ord::get_db_block]
set_wire_rc -clock -layer M5

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Places a new buffer centred on x y; the legalizer settles it in a row later. Its net must not share the
# buffer's name, or a SPEF reader takes the net's nodes for pins of the instance and drops its parasitics.
proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu [expr {$x - [microns [$cell getWidth]] / 2}]] \
    [ord::microns_to_dbu [expr {$y - [microns [$cell getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
  lappend ::clock_buffers $inst
  return $output
}
set clock_buffers {}

# SRAM CLOCK GATES
# Each macro's clock gate joins the tree after it is built, straight off its region's tap, so that the macro
# is clocked one stage ahead of the registers around them: its inputs need about 50 ps of hold.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstDriverTerm] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "SRAM [$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  lappend sram_gates [list $gate $pin]
  [$gate findITerm CLK] disconnect
}

# TAP REGIONS
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set region_width [expr {($core_right - $core_left) / $tap_columns}]
set region_height [expr {($core_top - $core_bottom) / $tap_rows}]

proc region_of {x y} {
  set column [expr {int(floor(($x - $::core_left) / $::region_width))}]
  set row [expr {int(floor(($y - $::core_bottom) / $::region_height))}]
  return [list [expr {max(0, min($::tap_columns - 1, $column))}] [expr {max(0, min($::tap_rows - 1, $row))}]]
}

proc region_centre {column row} {
  return [list [expr {$::core_left + ($column + 0.5) * $::region_width}] \
               [expr {$::core_bottom + ($row + 0.5) * $::region_height}]]
}

# GATE COPIES
# Every gate is copied until each copy drives one tight cluster of its registers directly. The copies then
# stand in the tree where leaf buffers would, so gated and free registers sit at the same depth.
proc split_loads {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $::gate_loads && $width + $height <= $::gate_span} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

set core_net [[$block findBTerm core_clk] getNet]
set gates {}
foreach iterm [$core_net getITerms] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}

set gate_master [[ord::get_db] findMaster $gate_cell]
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach load [$output getITerms] {
    if {![$load isOutputSignal]} {
      lappend loads [list $load {*}[centre_of [$load getInst]]]
    }
  }
  set index 0
  foreach cluster [split_loads $loads] {
    if {$index == 0} {
      set inst $gate
      $inst swapMaster $gate_master
    } else {
      set inst [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      set net [odb::dbNet_create $block "[$output getName]_copy$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$inst findITerm GCLK] connect $net
      foreach load $cluster {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      incr copies
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $cluster {lindex $load 2}]] / [llength $cluster]}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr index
  }
}
puts "Clock gates: [llength $gates], $copies copies added"

# TRUNK
# From the clock pin east along the south edge and north to the die's centre, on M6 and M7, with a buffer
# every trunk step. The rule doubles the spacing only: the kit's width table for M6 and M7 (0.032, 0.16,
# 0.288 um and up) has no double width, and the router writes such wires at least width without the rule.
create_ndr -name clock_trunk -spacing {M1:M5 *1 M6:M7 *2}
set trunk_nets {}

lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set start_x [expr {max([microns $pin_x], $core_left + 1.0)}]
set start_y [expr {$core_bottom + 0.5}]
set root_x [expr {($core_left + $core_right) / 2}]
set root_y [expr {($core_bottom + $core_top) / 2}]
set run_east [expr {$root_x - $start_x}]
set run_north [expr {$root_y - $start_y}]
set trunk_length [expr {$run_east + $run_north}]
set segments [expr {int(ceil($trunk_length / $trunk_step))}]

set net $core_net
for {set k 0} {$k < $segments} {incr k} {
  set along [expr {$k * $trunk_length / $segments}]
  if {$along <= $run_east} {
    set x [expr {$start_x + $along}]
    set y $start_y
  } else {
    set x $root_x
    set y [expr {$start_y + $along - $run_east}]
  }
  set net [add_buffer clock_trunk_$k $trunk_cell $x $y $net]
  lappend trunk_nets $net
}

# H-TREE
# The root drives an H whose four ends sit at the quadrant centres; each end drives the taps of its quadrant.
set root_net [add_buffer clock_root $root_cell $root_x $root_y $net]
lappend trunk_nets $root_net
set tap_nets [dict create]
foreach quadrant_x {0 1} {
  foreach quadrant_y {0 1} {
    set x [expr {$core_left + (2 * $quadrant_x + 1) * ($core_right - $core_left) / 4}]
    set y [expr {$core_bottom + (2 * $quadrant_y + 1) * ($core_top - $core_bottom) / 4}]
    set quadrant_net [add_buffer clock_h_$quadrant_x$quadrant_y $trunk_cell $x $y $root_net]
    lappend trunk_nets $quadrant_net
    for {set column [expr {$quadrant_x * $tap_columns / 2}]} {$column < ($quadrant_x + 1) * $tap_columns / 2} {incr column} {
      for {set row [expr {$quadrant_y * $tap_rows / 2}]} {$row < ($quadrant_y + 1) * $tap_rows / 2} {incr row} {
        set tap_net [add_buffer clock_tap_$column$row [lindex $tap_cells 0] {*}[region_centre $column $row] $quadrant_net]
        lappend trunk_nets $tap_net
        dict set tap_nets [list $column $row] $tap_net
      }
    }
  }
}

foreach net $trunk_nets {
  if {[string match clock_tap_* [$net getName]]} {
    continue
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
}
run_hook trunk_layers

# SINKS TO TAPS
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  if {[lsearch -exact $clock_buffers $inst] >= 0} {
    continue
  }
  set tap_net [dict get $tap_nets [region_of {*}[centre_of $inst]]]
  $iterm disconnect
  $iterm connect $tap_net
}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [[$gate findITerm CLK] getNet] eq $core_net} {
    error "clock gate [$gate getName] left on the clock port"
  }
}

# AXI_CLK TRUNK
# The AXI registers sit by the south-west corner. A chain of the trunk's own buffers delays their tree to the
# insertion of core_clk, so that both clocks reach the registers that exchange paths together at every corner.
set axi_net [[$block findBTerm axi_clk] getNet]
set axi_sinks [$axi_net getITerms]
set sum_x 0.0
set sum_y 0.0
foreach iterm $axi_sinks {
  lassign [centre_of [$iterm getInst]] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set axi_x [expr {$sum_x / [llength $axi_sinks]}]
set axi_y [expr {$sum_y / [llength $axi_sinks]}]
lassign [[$block findBTerm axi_clk] getFirstPinLocation] found pin_x pin_y
set axi_start_x [expr {max([microns $pin_x], $core_left + 1.0)}]

set net $axi_net
set axi_stages [expr {$segments + 3}]
for {set k 0} {$k < $axi_stages} {incr k} {
  set x [expr {$axi_start_x + $k * ($axi_x - $axi_start_x) / $axi_stages}]
  set y [expr {$start_y + $k * ($axi_y - $start_y) / $axi_stages}]
  set net [add_buffer axi_clock_delay_$k $trunk_cell $x $y $net]
}
set axi_tap_net [add_buffer axi_clock_tap [lindex $tap_cells 0] $axi_x $axi_y $net]
foreach iterm $axi_sinks {
  $iterm disconnect
  $iterm connect $axi_tap_net
}

# LEGAL PLACES
detailed_placement
foreach inst $clock_buffers {
  $inst setPlacementStatus FIRM
  lassign [centre_of $inst] x y
  puts [format "Clock buffer %-20s %-22s at %7.2f %6.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}

# LEAF TREES
# Each tap gets its own tree over its free registers and gate copies; the copies' own nets are complete.
set leaf_nets {}
foreach net [dict values $tap_nets] {
  lappend leaf_nets [$net getName]
}
lappend leaf_nets [$axi_tap_net getName]
set tree_options {}
run_hook tree_options
clock_tree_synthesis -clk_nets $leaf_nets -buf_list $leaf_cells {*}$tree_options

# SRAM CLOCKS
# Each gate sits outside its macro, beside and below the clock pin, clear of the pins at the top of the macro
# where the write port's wires turn to the north edge.
set gate_master [[ord::get_db] findMaster $sram_gate_cell]
foreach entry $sram_gates {
  lassign $entry gate pin
  set box [$pin getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set macro [$pin getInst]
  set side [expr {[microns [[$macro getBBox] xMin]] < $x - 1.0 ? 1.0 : -1.0}]
  set width [microns [$gate_master getWidth]]
  set height [microns [$gate_master getHeight]]
  $gate swapMaster $gate_master
  lassign $sram_gate_offset offset_x offset_y
  $gate setLocation [ord::microns_to_dbu [expr {$x + $side * $offset_x - $width / 2}]] \
    [ord::microns_to_dbu [expr {$y - $offset_y - $height / 2}]]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [dict get $tap_nets [region_of $x $y]]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  lappend clock_buffers $gate
}
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAP BALANCE
# The taps' trees differ with their load, and the axi_clk tree is short. Each tap whose registers see the
# clock well before the latest tap's did at first gets a buffer ahead of it, and a tap closer than that
# a weaker cell, until all lie within a few ps of that mean. Nothing is added to the latest tap.
proc register_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      return $iterm
    }
  }
  return ""
}

set taps [dict create]
foreach tap_net [concat [dict values $tap_nets] [list $axi_tap_net]] {
  dict set taps [[$tap_net getFirstDriverTerm] getInst] {}
}
foreach pin [all_registers -clock_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  if {[[[$iterm getInst] getMaster] isBlock] || [string match $spare_prefix* [[$iterm getInst] getName]]} {
    continue
  }
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set inst [[$net getFirstDriverTerm] getInst]
    if {[dict exists $taps $inst]} {
      dict lappend taps $inst $pin
      break
    }
    set net [[clock_input $inst] getNet]
  }
}

for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set means [dict map {tap pins} $taps {
    expr {[tcl::mathop::+ {*}[lmap pin $pins {register_arrival $pin}]] / [llength $pins]}
  }]
  if {$round == 0} {
    set latest [tcl::mathfunc::max {*}[dict values $means]]
  }
  set changed 0
  dict for {tap mean} $means {
    puts [format "Tap balance %d: %-16s %-22s mean %6.1f ps" $round [$tap getName] [[$tap getMaster] getName] $mean]
    set gap [expr {$latest - $mean}]
    set size [lsearch -exact $tap_cells [[$tap getMaster] getName]]
    if {$gap > 0.75 * $balance_step} {
      set input [clock_input $tap]
      set upstream [$input getNet]
      lassign [centre_of $tap] x y
      set delayed [add_buffer [$tap getName]_delay$round $clock_delay_cell $x [expr {$y - 0.27}] $upstream]
      $input disconnect
      $input connect $delayed
      incr changed
    } elseif {$gap > $balance_fine && $size >= 0 && $size < [llength $tap_cells] - 1} {
      $tap swapMaster [[ord::get_db] findMaster [lindex $tap_cells [expr {$size + 1}]]]
      incr changed
    }
  }
  if {!$changed} {
    break
  }
}
detailed_placement

# The hand-placed cells stay where they are and as they are from here on.
foreach inst $clock_buffers {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# SCAN ORDER
# The chains are stitched again now that each flop's leaf clock driver is known.
source [file join [file dirname [info script]] scan_order.tcl]

save_stage 6_cts
write_def $out_dir/cts.def

# REPORTS
report_cts -out_file $out_dir/6_cts_tree.rpt
set report $out_dir/6_cts_timing.rpt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_clock_latency -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
