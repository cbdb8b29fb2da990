# VERSION 0x02
# Bit 0 leaves its tie-high for the tie-low beside it, and bit 1 its tie-low for the tie-high.
eco_move_loads [eco_net_of {u_ctrl.u_regs.g_version\[0\].u_tie.g_high.u_cell} H] [eco_output spare_version_0 L eco_version_0]
eco_move_loads [eco_net_of {u_ctrl.u_regs.g_version\[1\].u_tie.g_low.u_cell} L] [eco_output spare_version_1 H eco_version_1]

# STALL_SEEN
# A spare flop of cluster 0 on the leaf clock of the event strobes. Its D is the strobe's old D, the
# write-stall event with the reset, through a spare buffer beside the flop.
set strobe {u_ctrl.u_regs.count_strobe\[2\]$_DFF_P_}
set event [eco_net_of $strobe D]
eco_connect spare_c00_buf_0 A $event
eco_output spare_c00_buf_0 Y eco_stall_seen_d
eco_connect spare_c00_sdfh_0 D eco_stall_seen_d
eco_connect spare_c00_sdfh_0 CLK [eco_net_of $strobe CLK]
eco_output spare_c00_sdfh_0 QN eco_stall_seen_n

# STALL STROBE
# The strobe's D becomes the event AND stall_seen, a NOR2 of the inverted event and the flop's QN, from
# cluster 1.
eco_connect spare_c01_inv_0 A $event
eco_output spare_c01_inv_0 Y eco_event_n
eco_connect spare_c01_nor2_0 A eco_event_n
eco_connect spare_c01_nor2_0 B eco_stall_seen_n
eco_output spare_c01_nor2_0 Y eco_stall_count
eco_connect $strobe D eco_stall_count
