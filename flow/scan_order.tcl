set block [ord::get_db_block]

# NETS AND PLACES
proc location_of {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc signal_loads {net} {
  set loads [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Steps back from a scan net through buffers and inverters to a flop output or a port. The inverters must
# pair up, since the scan check reads every link as QN to SI.
proc scan_source {net} {
  set inversions 0
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      break
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      error "scan net [$net getName] is driven by [$inst getName], a $master"
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  if {$inversions % 2} {
    error "scan net [$net getName] reaches a scan input inverted"
  }
  return $net
}

# CLOCK DRIVERS OF EACH SCAN FLOP
# The list runs from the leaf driver (a gate copy or a leaf buffer) up to the port.
proc clock_drivers {inst} {
  set drivers {}
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set upstream [$driver getInst]
    lappend drivers [$upstream getName]
    set input [$upstream findITerm A]
    if {$input eq "NULL" || $input eq ""} {
      set input [$upstream findITerm CLK]
    }
    set net [$input getNet]
  }
  return $drivers
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set flop_arrival [dict create]
foreach pin [all_registers -clock_pins] {
  set inst [[$block findITerm [get_full_name $pin]] getInst]
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match $spare_prefix* [$inst getName]]} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    dict set flop_arrival $inst [sta::time_sta_ui [$path arrival]]
  }
}

set flop_place [dict create]
set flop_tree [dict create]
dict for {inst arrival} $flop_arrival {
  dict set flop_place $inst [location_of $inst]
  dict set flop_tree $inst [lreverse [clock_drivers $inst]]
}

# CHAINS AS STITCHED
set listing [open $out_dir/chains.txt]
set stitched [dict create]
set chain_clocks [dict create]
set flop_chain [dict create]
foreach line [split [read $listing] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+\S+$} $line -> chain position name clock]} {
    error "unreadable line in chains.txt: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![dict exists $flop_arrival $inst]} {
    error "chains.txt lists $name, which is no scan flop of the design"
  }
  if {[dict exists $flop_chain $inst]} {
    error "chains.txt lists $name twice"
  }
  dict set flop_chain $inst $chain
  dict lappend stitched $chain $inst
  dict set chain_clocks $chain $clock
}
close $listing
if {[dict size $flop_chain] != [dict size $flop_arrival]} {
  error "chains.txt lists [dict size $flop_chain] flops, the design has [dict size $flop_arrival] scan flops"
}
set chain_count [dict size $stitched]
if {$chain_count != $scan_chain_count} {
  error "chains.txt lists $chain_count chains, not $scan_chain_count"
}

# LINKS AS STITCHED
# Each chain must run from its scan_in port through QN to SI links to its scan_out port. The load that
# takes the last flop's QN towards scan_out moves to the new last flop with the buffers that serve it alone.
proc tail_load {port} {
  set load $port
  set net [$port getNet]
  while {[llength [signal_loads $net]] == 1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1 || [string match INV* [[$inst getMaster] getName]]} {
      break
    }
    set load [lindex $inputs 0]
    set net [$load getNet]
  }
  return $load
}

set chain_heads [dict create]
set chain_tails [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [dict get $stitched $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain has no scan ports"
  }
  set previous [$scan_in getNet]
  foreach inst $members {
    if {[scan_source [[$inst findITerm SI] getNet]] ne $previous} {
      error "chain $chain is not stitched as chains.txt lists it at [$inst getName]"
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set tail [tail_load $scan_out]
  if {[scan_source [$tail getNet]] ne $previous} {
    error "[$scan_out getName] is not driven by the last flop of chain $chain"
  }
  dict set chain_heads $chain [[[lindex $members 0] findITerm SI] getNet]
  dict set chain_tails $chain $tail
}

# ORDER
# A chain takes the flops of one leaf clock driver at a time and visits the drivers along the tree above them,
# so that most links join flops whose clock paths split only at the last stage. Between the branches of one
# driver the walk takes the nearest, but a branch whose clock arrives later than the one just left counts as
# farther by arrival_weight um a ps, because a link loses as much hold as its capture clock comes late.
# A high weight lets arrival decide and distance break near ties. Of the weights tried, it left the fewest
# hold buffers on scan inputs after repair, for a little more scan wire.
set arrival_weight 50.0             ;# um a ps

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc nearest_walk {flops start} {
  set walk {}
  set here $start
  while {[llength $flops]} {
    set best 0
    set best_distance Inf
    for {set k 0} {$k < [llength $flops]} {incr k} {
      set gap [distance $here [dict get $::flop_place [lindex $flops $k]]]
      if {$gap < $best_distance} {
        set best $k
        set best_distance $gap
      }
    }
    set flop [lindex $flops $best]
    lappend walk $flop
    set here [dict get $::flop_place $flop]
    set flops [lreplace $flops $best $best]
  }
  return $walk
}

proc order_branch {flops depth start} {
  set branches [dict create]
  foreach flop $flops {
    dict lappend branches [lindex [dict get $::flop_tree $flop] $depth] $flop
  }
  if {[dict size $branches] == 1 && [lindex [dict keys $branches] 0] ne ""} {
    return [order_branch $flops [expr {$depth + 1}] $start]
  }

  set walk {}
  set here $start
  set last_arrival ""
  while {[dict size $branches]} {
    set best ""
    set best_cost Inf
    dict for {driver members} $branches {
      set arrival [expr {[tcl::mathop::+ {*}[lmap flop $members {dict get $::flop_arrival $flop}]] / [llength $members]}]
      set cost Inf
      foreach flop $members {
        set cost [expr {min($cost, [distance $here [dict get $::flop_place $flop]])}]
      }
      if {$last_arrival ne ""} {
        set cost [expr {$cost + $::arrival_weight * max(0.0, $arrival - $last_arrival)}]
      }
      if {$cost < $best_cost} {
        set best $driver
        set best_cost $cost
        set best_arrival $arrival
      }
    }
    set members [dict get $branches $best]
    if {$best eq ""} {
      set part [nearest_walk $members $here]
    } else {
      set part [order_branch $members [expr {$depth + 1}] $here]
    }
    lappend walk {*}$part
    set here [dict get $::flop_place [lindex $part end]]
    set last_arrival $best_arrival
    dict unset branches $best
  }
  return $walk
}

set ordered [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] found pin_x pin_y
  set start [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]]
  dict set ordered $chain [order_branch [dict get $stitched $chain] 0 $start]
}

# STITCH
# Scan inputs move to their new flop's own QN net, and buffers left with no load on the old scan nets go.
# The scan enable leaves keep their flops. Each drives flops placed together, and regrouping them by the new
# order would spread them.
proc drop_unloaded {net} {
  set dropped 0
  while {[llength [signal_loads $net]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set inputs [signal_inputs $inst]
    if {[string match SDFH* [[$inst getMaster] getName]] || [llength $inputs] != 1} {
      break
    }
    set upstream [[lindex $inputs 0] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr dropped
    set net $upstream
  }
  return $dropped
}

set old_nets {}
set dropped 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [dict get $ordered $chain]
  foreach inst $members {
    set shift_in [$inst findITerm SI]
    lappend old_nets [[$shift_in getNet] getName]
    $shift_in disconnect
  }
  set previous [dict get $chain_heads $chain]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set tail [dict get $chain_tails $chain]
  lappend old_nets [[$tail getNet] getName]
  $tail disconnect
  $tail connect $previous
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    incr dropped [drop_unloaded $net]
  }
}
puts "Scan order: $dropped buffers left without load on the old scan nets removed"

# LISTING
# The gate column names each flop's leaf clock driver, and the last column what the flop stores: the RTL value
# (true) or its complement, from the polarity step (polarity.txt), which a pattern generator needs.
set complemented [dict create]
set polarity [open $out_dir/polarity.txt]
foreach line [split [read $polarity] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  dict set complemented [string map {\\ {}} [lindex $line 0]] 1
}
close $polarity

set listing [open $out_dir/chains_final.txt w]
puts $listing "# chain position instance clock gate stored"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set position 0
  foreach inst [dict get $ordered $chain] {
    set stored [expr {[dict exists $complemented [string map {\\ {}} [$inst getName]]] ? "complement" : "true"}]
    puts $listing "$chain $position [$inst getName] [dict get $chain_clocks $chain] [lindex [dict get $flop_tree $inst] end] $stored"
    incr position
  }
}
close $listing

# SUMMARY
# Wire is the sum of the links' half perimeters between flop centres.
proc chain_figures {members} {
  set changes 0
  set wire 0.0
  foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
    if {[lindex [dict get $::flop_tree $from] end] ne [lindex [dict get $::flop_tree $to] end]} {
      incr changes
    }
    set wire [expr {$wire + [distance [dict get $::flop_place $from] [dict get $::flop_place $to]]}]
  }
  return [list $changes $wire]
}

set totals {0 0 0.0 0.0}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [dict get $stitched $chain]
  set groups [llength [lsort -unique [lmap inst $members {lindex [dict get $flop_tree $inst] end}]]]
  lassign [chain_figures $members] changes_before wire_before
  lassign [chain_figures [dict get $ordered $chain]] changes_after wire_after
  puts [format "Scan order chain %2d: %4d flops, %3d leaf groups, driver changes %4d -> %4d, wire %6.0f -> %6.0f um" \
    $chain [llength $members] $groups $changes_before $changes_after $wire_before $wire_after]
  set totals [lmap total $totals figure [list $changes_before $changes_after $wire_before $wire_after] {
    expr {$total + $figure}
  }]
}
puts [format "Scan order total: driver changes %d -> %d, wire %.0f -> %.0f um" {*}$totals]

estimate_parasitics -placement
