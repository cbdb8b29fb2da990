# The 1.25 GHz part. The functional mode holds scan_en low, so the flops capture their functional data and
# the clock gates follow their enables alone. The timing views are written with scan_en free, so that they
# carry its setup and hold arcs for the chip's own shift and capture modes.
if {![info exists ::writing_views] || !$::writing_views} {
  set_case_analysis 0 [get_ports scan_en]
}

set core_clk_period 800.0
source [file join [file dirname [info script]] pzu_core.sdc]
