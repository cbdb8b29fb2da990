source [file join [file dirname [info script]] config.tcl]

open_stage 3_global
set block [ord::get_db_block]

# CLOCK OF EACH SCAN FLOP
# Walk back from the clock pin through buffers and clock gates to a clock port; the nearest gate names the group.
proc clock_origin {iterm} {
  set gate ""
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list unknown $gate]
}

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  lassign [clock_origin [$inst findITerm CLK]] clock gate
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $gate $x $y]
}
if {[dict exists $domains unknown]} {
  error "scan flops with no clock port: [llength [dict get $domains unknown]]"
}

# ORDER
# Chains never mix clocks. Within a clock, gate groups go west to east by their centre, and each group
# is walked in columns, up one and down the next.
set column_width [ord::microns_to_dbu 10.0]
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}

set chains {}
set chains_left $scan_chain_count
set clocks_left [dict size $domains]
foreach clock [lsort [dict keys $domains]] {
  set flops [dict get $domains $clock]
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [lindex $flop 1] $flop
  }
  set group_order {}
  dict for {gate members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 2]
    }
    lappend group_order [list $gate [expr {$sum / [llength $members]}]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $group_order] {
    set walk {}
    foreach flop [dict get $groups [lindex $entry 0]] {
      set column [expr {[lindex $flop 2] / $column_width}]
      set y [expr {$column % 2 ? -[lindex $flop 3] : [lindex $flop 3]}]
      lappend walk [list $column $y $flop]
    }
    foreach step [lsort -integer -index 0 [lsort -integer -index 1 $walk]] {
      lappend ordered [lindex $step 2]
    }
  }

  # Chains are shared out by flop count, at least one a clock.
  incr clocks_left -1
  set count [expr {max(1, min($chains_left - $clocks_left, round(double($scan_chain_count) * [llength $flops] / $total)))}]
  if {$clocks_left == 0} {
    set count $chains_left
  }
  incr chains_left -$count
  set length [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set k 0} {$k < $count} {incr k} {
    set members [lrange $ordered [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 2]
    }
    lappend chains [list [expr {$sum / [llength $members]}] $clock $members]
  }
}

# STITCH
# Chain numbers rise west to east with the scan pins; a chain starts at its end nearer to scan_in.
proc drop_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      # A cell with no output left goes, and so does whatever drove only it (the tie behind a tied scan_out).
      set outputs 0
      set inputs {}
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$other isOutputSignal]} {
          incr outputs
        } else {
          lappend inputs [$other getNet]
        }
      }
      if {$outputs == 0} {
        odb::dbInst_destroy $inst
        foreach input $inputs {
          if {[llength [$input getBTerms]] == 0 && [llength [$input getITerms]] == 1} {
            drop_drivers $input
            odb::dbNet_destroy $input
          }
        }
      }
    }
  }
}

set listing [open $out_dir/chains.txt w]
puts $listing "# chain position instance clock gate"
# Chains take the scan pins west to east, but the axi_clk chain keeps its own pair wherever its flops sit.
set ordered [lsort -integer -index 0 $chains]
set axi_chain [lsearch -exact -index 1 $ordered axi_clk]
if {$axi_chain < 0} {
  error "no axi_clk chain"
}
set ordered [linsert [lreplace $ordered $axi_chain $axi_chain] $axi_scan_pair [lindex $ordered $axi_chain]]

set index 0
foreach chain $ordered {
  lassign $chain centre clock members
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  lassign [$scan_in getFirstPinLocation] found pin_x pin_y
  set first [lindex $members 0 0]
  set last [lindex $members end 0]
  lassign [$first getLocation] first_x first_y
  lassign [$last getLocation] last_x last_y
  if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
    set members [lreverse $members]
  }

  set previous [$scan_in getNet]
  set position 0
  foreach flop $members {
    lassign $flop inst gate
    set shift_in [$inst findITerm SI]
    if {[$shift_in getNet] ne "NULL"} {
      $shift_in disconnect
    }
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $listing "$index $position [$inst getName] $clock [expr {$gate eq {} ? {-} : $gate}]"
    incr position
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    drop_drivers $old
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous
  puts [format "Chain %2d: %-8s %5d flops" $index $clock $position]
  incr index
}
close $listing

# SCAN ENABLE TREE
# One buffer for every few flops of a chain, one more above each chain's buffers; the port drives the chain buffers.
set scan_enable [[$block findBTerm scan_en] getNet]
set leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set leaf_loads 48
set buffers 0

proc add_buffer {master input_net name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc centre_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Chains take the scan pins west to east, but the axi_clk chain keeps its own pair wherever its flops sit.
set ordered [lsort -integer -index 0 $chains]
set axi_chain [lsearch -exact -index 1 $ordered axi_clk]
if {$axi_chain < 0} {
  error "no axi_clk chain"
}
set ordered [linsert [lreplace $ordered $axi_chain $axi_chain] $axi_scan_pair [lindex $ordered $axi_chain]]

set index 0
foreach chain $ordered {
  set insts {}
  foreach flop [lindex $chain 2] {
    lappend insts [lindex $flop 0]
  }
  set trunk [add_buffer $trunk_master $scan_enable scan_enable_trunk_$index {*}[centre_of $insts]]
  incr buffers
  for {set start 0} {$start < [llength $insts]} {incr start $leaf_loads} {
    set loads [lrange $insts $start [expr {$start + $leaf_loads - 1}]]
    set leaf [add_buffer $leaf_master $trunk scan_enable_leaf_${index}_$start {*}[centre_of $loads]]
    incr buffers
    foreach inst $loads {
      set enable [$inst findITerm SE]
      $enable disconnect
      $enable connect $leaf
    }
  }
  incr index
}
puts "Scan enable: $buffers buffers, [llength [$scan_enable getITerms]] loads left on the port"

global_connect
save_stage 4_scan
