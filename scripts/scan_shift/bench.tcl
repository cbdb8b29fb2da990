lassign $argv netlist_file chains_file models_file out_dir polarity_file
set failures {}

# NETLIST
set channel [open $netlist_file]
set netlist [read $channel]
close $channel

if {![regexp {input \[(\d+):0\] scan_in;} $netlist -> top_bit]} {
  error "$netlist_file has no scan_in bus"
}
set chain_count [expr {$top_bit + 1}]

set masters [dict create]
set empty_masters [dict create]
set full_masters [dict create]
foreach line [split $netlist \n] {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s+\((.?)} $line -> master name first]} {
    continue
  }
  if {$master eq "module"} {
    continue
  }
  dict set masters $name $master
  if {$first eq ")"} {
    dict set empty_masters $master 1
  } else {
    dict set full_masters $master 1
  }
}

# MODELS
# Physical cells (taps, fill) have no Liberty view and no pins in the netlist, so they get empty modules.
set channel [open $models_file]
set modelled [regexp -all -inline {\nmodule (\w+)} [read $channel]]
close $channel
set known [dict create]
foreach {match name} $modelled {
  dict set known $name 1
}

set stub_masters {}
foreach master [lsort [dict keys $empty_masters]] {
  if {![dict exists $known $master] && ![dict exists $full_masters $master]} {
    lappend stub_masters $master
  }
}
foreach master [lsort [dict keys $full_masters]] {
  if {![dict exists $known $master] && ![string match fakeram* $master]} {
    lappend failures "no model for $master"
  }
}

# CHAINS
set channel [open $chains_file]
set chains [dict create]
set on_chain [dict create]
set stored_as [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line chain position inst clock gate stored
  set inst [string map {\\ {}} $inst]
  dict set stored_as $inst $stored
  if {![string is integer -strict $chain] || ![string is integer -strict $position]} {
    lappend failures "bad line in $chains_file: $line"
    continue
  }
  if {[dict exists $on_chain $inst]} {
    lappend failures "$inst is listed twice"
  }
  dict set on_chain $inst $chain
  dict set chains $chain $position $inst
}
close $channel

# STORED POLARITY
# With the polarity step's listing given, each chain entry must say what its flop stores, as that listing does.
if {$polarity_file ne ""} {
  set complemented [dict create]
  set channel [open $polarity_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    dict set complemented [string map {\\ {}} [lindex $line 0]] 1
  }
  close $channel
  dict for {inst stored} $stored_as {
    set expected [expr {[dict exists $complemented $inst] ? "complement" : "true"}]
    if {$stored ne $expected} {
      lappend failures "$inst is listed as storing '$stored', the polarity step says '$expected'"
    }
  }
}

set lengths {}
set flop_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    lappend failures "chain $chain is missing from $chains_file"
    lappend lengths 0
    continue
  }
  set length [dict size [dict get $chains $chain]]
  for {set position 0} {$position < $length} {incr position} {
    if {![dict exists $chains $chain $position]} {
      lappend failures "chain $chain has no flop at position $position"
    }
  }
  lappend lengths $length
  incr flop_total $length
}
foreach chain [dict keys $chains] {
  if {$chain < 0 || $chain >= $chain_count} {
    lappend failures "chain $chain has no scan pins"
  }
}

# Every scan flop must sit on a chain, and every chain entry must be a scan flop of the netlist. Spare
# flops, named by the flow's spare prefix, stay off the chains.
set settings [open [file join [file dirname [file normalize [info script]]] .. .. flow config.tcl]]
if {![regexp -line {^set spare_prefix (\S+)$} [read $settings] -> spare_prefix]} {
  error "flow/config.tcl sets no spare_prefix"
}
close $settings
dict for {inst master} $masters {
  if {[string match SDFH* $master] && ![dict exists $on_chain $inst] && ![string match $spare_prefix* $inst]} {
    lappend failures "scan flop $inst is on no chain"
  }
}
dict for {inst chain} $on_chain {
  if {![dict exists $masters $inst]} {
    lappend failures "chain $chain lists $inst, which is not in the netlist"
  } elseif {![string match SDFH* [dict get $masters $inst]]} {
    lappend failures "chain $chain lists $inst, a [dict get $masters $inst], which is no scan flop"
  }
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 4] {
    puts stderr "PROBLEM $failure"
  }
  puts stderr "SCAN SHIFT FAIL: [llength $failures] problems in $chains_file against $netlist_file"
  exit 1
}

# BENCH FILES
set stubs [open $out_dir/physical_cells.v w]
foreach master $stub_masters {
  puts $stubs "module $master ();\nendmodule\n"
}
close $stubs

# Each flop is probed by name, so a chain listed out of order fails at the snapshots.
set max_length [tcl::mathfunc::max {*}$lengths]
set include [open $out_dir/chains.svh w]
puts $include "localparam int CHAIN_COUNT = $chain_count;"
puts $include "localparam int MAX_LENGTH = $max_length;"
puts $include "localparam int FLOP_COUNT = $flop_total;"
puts $include "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $include "logic flop_out \[CHAIN_COUNT\]\[MAX_LENGTH\];"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  for {set position 0} {$position < $length} {incr position} {
    puts $include "assign flop_out\[$chain\]\[$position\] = dut.\\[dict get $chains $chain $position] .QN;"
  }
}
close $include
puts "Scan bench: $chain_count chains, $flop_total flops, longest $max_length"
