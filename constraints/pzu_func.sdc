# The 1.125 GHz part. The functional mode holds scan_en low, so the flops capture their functional data and
# the clock gates follow their enables alone.
set_case_analysis 0 [get_ports scan_en]

set core_clk_period 888.889
source [file join [file dirname [info script]] pzu_core.sdc]
