# CLOCKS
set shift_period 5000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
# The tester drives axi_clk in step with core_clk while shifting, so it stays a generated clock of core_clk and
# the two remain one synchronous domain.
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 1 [get_ports axi_clk]

# Setup uncertainty of each clock and hold uncertainty of both, in ps, which pzu_boundary.sdc sets.
set setup_uncertainty {core_clk 54 axi_clk 54}
set hold_uncertainty 8

# MODE
# scan_en is left free, so the mode times shift and capture at the shift period: the scan enable tree to every
# flop's and every clock gate's SE pin, the scan inputs and the functional data, with every gated register
# clocked through its gate.

# LOADS
set_load 10 [all_outputs]

source [file join [file dirname [info script]] pzu_boundary.sdc]

# PORT BUDGETS
set core_clk_reference [at_mean_arrival core_clk]
port_budget $core_clk_reference $shift_period 0.40 {kiw_* krw_* kie_* kre_* req_* lk_* wr_*}
port_budget $core_clk_reference $shift_period 0.40 {core_rst_n scan_en scan_in* scan_out*}

set axi_clk_reference [at_mean_arrival axi_clk]
port_budget $axi_clk_reference $shift_period 0.40 {s_axi_* axi_rst_n}
