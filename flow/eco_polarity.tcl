source [file join [file dirname [info script]] config.tcl]

# The patched RTL's netlist with the release's flop polarity, so that sign-off pairs its registers with
# the changed layout's: each flop that the release's polarity listing names stores the complement behind
# an inverter at D, and an inverter on QN gives its loads the value that they had. The netlist is only
# compared, never placed, so the plain inverters do.
set synth_file [setting ECO_SYNTH ""]
set listing_file [setting ECO_POLARITY $root_dir/build/flow/polarity.txt]
set netlist_out [setting ECO_NETLIST $out_dir/mapped.v]

read_libraries
read_verilog $synth_file
link_design $top_module
set block [ord::get_db_block]
set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_L]

set turned 0
set listing [open $listing_file]
while {[gets $listing line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set name [lindex [split $line] 0]
  set flop [$block findInst $name]
  if {$flop eq "NULL"} {
    error "flop $name of the polarity listing is not in $synth_file"
  }

  set d_pin [$flop findITerm D]
  set d_net [$d_pin getNet]
  set stored [odb::dbNet_create $block eco_polarity_d_$turned]
  set d_inverter [odb::dbInst_create $block $inverter eco_polarity_d_inv_$turned]
  [$d_inverter findITerm A] connect $d_net
  [$d_inverter findITerm Y] connect $stored
  $d_pin disconnect
  $d_pin connect $stored

  set q_pin [$flop findITerm QN]
  set q_net [$q_pin getNet]
  if {$q_net eq "NULL"} {
    error "flop $name has no load on QN"
  }
  set true_value [odb::dbNet_create $block eco_polarity_q_$turned]
  set q_inverter [odb::dbInst_create $block $inverter eco_polarity_q_inv_$turned]
  $q_pin disconnect
  $q_pin connect $true_value
  [$q_inverter findITerm A] connect $true_value
  [$q_inverter findITerm Y] connect $q_net
  incr turned
}
close $listing
puts "ECO polarity: $turned flops store the complement, as in $listing_file"
write_verilog $netlist_out
