# UNCERTAINTY
# Each clock's setup uncertainty and the hold uncertainty of both, as the file that sources this one gives them.
foreach {clock setup} $setup_uncertainty {
  set_clock_uncertainty -setup $setup [get_clocks $clock]
}
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {core_clk axi_clk}]

# ARRIVAL OF AXI_CLK
# The chip brings axi_clk to its port at most axi_clk_arrival ps before or after core_clk reaches its own, at
# every corner and in every mode (integration notes). Every path between the two clocks takes that range on
# top of its capture clock's uncertainty, for setup and for hold. A port's budget counts from a register of
# the port's own clock (below), so the range moves the port and that register together and is left out there.
set axi_clk_arrival 30.0
foreach {from to} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] \
    -setup [expr {[dict get $setup_uncertainty $to] + $axi_clk_arrival}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {$hold_uncertainty + $axi_clk_arrival}]
}

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical timing view only, so their own arcs take 10% either way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# DRIVERS
# The block's own timing views are written with ::writing_views set, and without drivers, because a timing
# model would count the clock port's driver into every arc.
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# PORT BUDGETS
source /opt/signoff/sdc.tcl

proc port_budget {reference period share patterns} {
  set delay [expr {$share * $period}]
  set inputs [get_ports $patterns -filter "direction == input"]
  set outputs [get_ports $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $delay $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $delay $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}
