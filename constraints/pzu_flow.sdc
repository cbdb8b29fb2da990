# The layout closes at the faster speed grade (1.25 GHz), so one layout serves both parts. scan_en has no
# case analysis here, so layout times and repairs the shift paths together with the functional ones.
set core_clk_period 800.0
source [file join [file dirname [info script]] pzu_core.sdc]

# SCAN ENABLE
# scan_en changes only while the clocks run at the shift period. The functional mode holds it at 0 and the
# shift mode times its setup and hold at 5 ns, so layout leaves its setup to those modes and still repairs
# its hold.
set_false_path -setup -from [get_ports scan_en]
