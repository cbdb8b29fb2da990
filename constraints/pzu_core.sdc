# CLOCKS
# core_clk_period (ps) is set by the file that sources this one: the speed grade's period.
set axi_clk_period [expr {2 * $core_clk_period}]

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
# axi_clk is divided from core_clk outside the block and is phase-aligned with it, so it is declared at its own
# port as core_clk divided by 2 and the paths between the two are timed as one synchronous domain, within the
# arrival range of axi_clk that pzu_boundary.sdc gives.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 [get_ports axi_clk]

# Setup uncertainty of each clock and hold uncertainty of both, in ps, which pzu_boundary.sdc sets.
set setup_uncertainty {core_clk 27 axi_clk 54}
set hold_uncertainty 8

# LOADS
# The chain outputs drive only the abutted neighbour's input pins.
set_load 4 [get_ports {kie_* kre_*}]
set_load 10 [get_ports {req_* lk_* wr_* s_axi_* scan_out*} -filter "direction == output"]

source [file join [file dirname [info script]] pzu_boundary.sdc]

# CORE_CLK PORTS
set core_clk_reference [at_mean_arrival core_clk]
port_budget $core_clk_reference $core_clk_period 0.35 {kiw_* krw_* kie_* kre_*}
port_budget $core_clk_reference $core_clk_period 0.45 {req_* lk_*}
port_budget $core_clk_reference $core_clk_period 0.40 {wr_*}
port_budget $core_clk_reference $core_clk_period 0.50 {core_rst_n scan_en scan_in* scan_out*}

# AXI_CLK PORTS
set axi_clk_reference [at_mean_arrival axi_clk]
port_budget $axi_clk_reference $axi_clk_period 0.50 {s_axi_* axi_rst_n}
