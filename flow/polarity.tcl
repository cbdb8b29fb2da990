source [file join [file dirname [info script]] config.tcl]

read_libraries
read_verilog [setting FLOW_SYNTH $root_dir/build/synth/pzu.v]
link_design $top_module

# Scan flops have only QN, so a register read through an inverter on QN can store its complement instead:
# the inversion then goes into the cell that drives D, and QN gives the true value. A flop is turned only
# where QN feeds that one inverter and D comes from a cell that nothing else reads and that has a
# complement of the same pins. The flop keeps its name; polarity.txt lists every turned flop.
set block [ord::get_db_block]
set db [ord::get_db]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    return ""
  }
  return [lindex $loads 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# COMPLEMENTS
# Each pair has the same pins; the drive nearest the original that is not barred is taken.
set complement_pairs {
  AND2 NAND2  AND3 NAND3  OR2 NOR2  OR3 NOR3  AO21 AOI21  AO22 AOI22  AO211 AOI211  AO221 AOI221
  OA21 OAI21  OA22 OAI22  XOR2 XNOR2  BUF INV
}
set complement [dict create]
foreach {a b} $complement_pairs {
  dict set complement $a $b
  dict set complement $b $a
}
set allowed [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z]+[0-9]*)x([0-9]+(?:f)?)_ASAP7_75t_(\w+)$} $name -> base drive vt]} {
      continue
    }
    set barred 0
    foreach pattern $dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      dict lappend allowed "$base $vt" [list [string trimright $drive f] $master]
    }
  }
}

proc complement_master {master} {
  if {![regexp {^([A-Z]+[0-9]*)x([0-9]+)f?_ASAP7_75t_(\w+)$} [$master getName] -> base drive vt]} {
    return ""
  }
  if {![dict exists $::complement $base]} {
    return ""
  }
  set key "[dict get $::complement $base] $vt"
  if {![dict exists $::allowed $key]} {
    return ""
  }
  set best ""
  set best_gap 1e9
  foreach candidate [dict get $::allowed $key] {
    lassign $candidate candidate_drive candidate_master
    set gap [expr {abs($candidate_drive - $drive)}]
    if {$gap < $best_gap} {
      set best $candidate_master
      set best_gap $gap
    }
  }
  return $best
}

# TURN
# Where QN also feeds other cells directly, only a flop whose D comes from an inverter is turned: the
# inverter before D goes, and the loads of QN and of its inverter change places, so one cell is saved.
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

set listing [open $out_dir/polarity.txt w]
puts $listing "# instance stored how"
set turned 0
set removed 0
set inverters_before 0
set shared_turned 0
foreach flop [$block getInsts] {
  if {![regexp {^(DFFHQN|SDFH)x} [[$flop getMaster] getName]]} {
    continue
  }
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL" || [llength [$output getBTerms]] > 0} {
    continue
  }
  set inverter_pins {}
  set direct_pins {}
  foreach load [loads_of $output] {
    if {[string match INVx* [[[$load getInst] getMaster] getName]]} {
      lappend inverter_pins $load
    } else {
      lappend direct_pins $load
    }
  }
  if {[llength $inverter_pins] != 1} {
    continue
  }
  set inverter [[lindex $inverter_pins 0] getInst]
  set inverted [[$inverter findITerm Y] getNet]
  set shared [expr {[llength $direct_pins] > 0}]
  if {$shared && [llength [$inverted getBTerms]] > 0} {
    continue
  }

  set data_pin [$flop findITerm D]
  set data [$data_pin getNet]
  if {[single_load $data] eq ""} {
    continue
  }
  set driver [driver_of $data]
  if {$driver eq ""} {
    continue
  }
  set gate [$driver getInst]
  set gate_master [$gate getMaster]
  if {$gate eq $inverter} {
    continue
  }
  set gate_is_inverter [string match INVx* [$gate_master getName]]
  if {$shared && !$gate_is_inverter} {
    continue
  }

  # D side: an inverter goes, any other cell becomes its complement.
  if {$gate_is_inverter} {
    set source [[$gate findITerm A] getNet]
    $data_pin disconnect
    $data_pin connect $source
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $data
    incr removed
    incr inverters_before
    set how "D inverter removed"
  } else {
    set new_master [complement_master $gate_master]
    if {$new_master eq ""} {
      continue
    }
    $gate swapMaster $new_master
    set how "[$gate_master getName] to [$new_master getName]"
  }

  if {$shared} {
    # Q side: the inverter stays, and its loads and those of QN trade nets.
    set inverted_pins [loads_of $inverted]
    foreach load $direct_pins {
      $load disconnect
      $load connect $inverted
    }
    foreach load $inverted_pins {
      $load disconnect
      $load connect $output
    }
    incr shared_turned
    append how ", loads of QN and its inverter exchanged"
  } else {
    # Q side: QN takes over the inverter's net.
    [$flop findITerm QN] disconnect
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $output
    [$flop findITerm QN] connect $inverted
    incr removed
  }
  incr turned
  puts $listing "[$flop getName] complement [string map {{ } _} $how]"
}
close $listing
puts "Flop polarity: $turned flops store the complement ($shared_turned with shared QN), $removed cells removed ($inverters_before of them before D)"

write_verilog $netlist_file
