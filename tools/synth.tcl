set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(SYNTH_LIB_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set top $::env(SYNTH_TOP)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Standard cells come first, because the first library sets the time unit (ps) and the SRAM views are in ns.
set cell_libs {}
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120
               SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123} {
  lappend cell_libs $lib_dir/asap7sc7p5t_$group.lib
}
set macro_masters $::env(SYNTH_MACROS)
set macro_libs [lmap master $macro_masters { string cat $platform_dir/lib/NLDM/$master.lib }]
read_liberty {*}$cell_libs {*}$macro_libs

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}

# Thin cells stay out as in the layout flow. Every flop must have a scan twin (DFFHQN to SDFH), so the
# Q-output, falling-edge and set/reset flops, the latches and the scan flops themselves are barred.
# Clock gating is not inferred; the clock gates are the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFL* DFFASR* DHL* DLL* SDF* ICGx*DC_ASAP7*}

# DESIGN RULES
# Registers keep their names, values and polarity, so that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
set parameters {}
set engines rtl
if {[info exists ::env(SYNTH_ENGINES)] && $::env(SYNTH_ENGINES) ne ""} {
  set engines $::env(SYNTH_ENGINES)
  lappend parameters -parameter NUM_ENGINES=$engines
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Layout swaps every flop for its scan twin, whose setup and clock-to-output add about 15 ps at SS,
# so synthesis aims that much inside the uncertainty that the constraints give.
set scan_swap_ps 15
set_clock_uncertainty -setup [expr {27 + $scan_swap_ps}] [get_clocks core_clk]
set_clock_uncertainty -setup [expr {54 + $scan_swap_ps}] [get_clocks axi_clk]

# A clock gate whose enable never falls would be removed, so every instantiated gate is held.
set_dont_touch [get_cells -hierarchical * -filter "ref_name =~ ICG*"]

# The version's tie cells stay by name, each with its own net, so that a metal-only change can move a bit
# to a tie of the other value; their constants must not be folded into the read logic.
set_dont_touch [get_cells -hierarchical * -filter "ref_name =~ TIE*"]

# SYNTHESIS
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/$top.v

# REPORTS
report_results > $out_dir/${top}_results.txt
report_estimate > $out_dir/${top}_estimate.txt
report_cell_usage > $out_dir/${top}_cell_usage.txt

# CELL COUNTS
set counts [dict create standard_cells 0 flops 0 clock_gates 0 macros 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {$master in $macro_masters} {
    dict incr counts macros
    set macro_area [expr {$macro_area + [get_property $cell area]}]
    continue
  }
  dict incr counts standard_cells
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[string match DFF* $master] || [string match SDF* $master]} {
    dict incr counts flops
  } elseif {[string match ICG* $master]} {
    dict incr counts clock_gates
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    dict incr counts slvt
  }
}
set summary [open $out_dir/${top}_cells.txt w]
puts $summary "engines $engines"
dict for {name value} $counts {
  puts $summary "$name $value"
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
close $summary
