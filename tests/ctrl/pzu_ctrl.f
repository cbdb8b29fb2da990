rtl/sim/TIEHIx1_ASAP7_75t_L.sv
rtl/sim/TIELOx1_ASAP7_75t_L.sv
rtl/pzu_tie.sv
rtl/pzu_reset_sync.sv
rtl/pzu_axi_slave.sv
rtl/pzu_regs.sv
rtl/pzu_ctrl.sv
tests/ctrl/pzu_ctrl_tb.sv
