# VERSION 0x02
# Bit 0 leaves its tie-high for the tie-low beside it, and bit 1 its tie-low for the tie-high.
set version_0 [eco_find {u_ctrl.u_regs.g_version\[0\].u_tie.g_high.u_cell}]
set version_1 [eco_find {u_ctrl.u_regs.g_version\[1\].u_tie.g_low.u_cell}]
eco_move_loads [eco_net_of $version_0 H] [eco_output spare_version_0 L eco_version_0]
eco_move_loads [eco_net_of $version_1 L] [eco_output spare_version_1 H eco_version_1]

# STALL_SEEN
# A spare flop on the leaf clock of the event strobes. Its D is the strobe's old D, the write-stall event
# with the reset, through a spare buffer beside the flop. Both come from the cluster nearest the strobe,
# and the gates below from the next nearest.
set strobe [eco_find {u_ctrl.u_regs.count_strobe\[2\]$_DFF_P_}]
lassign [eco_clusters_near $strobe] near next
set event [eco_net_of $strobe D]
eco_connect ${near}buf_0 A $event
eco_output ${near}buf_0 Y eco_stall_seen_d
eco_connect ${near}sdfh_0 D eco_stall_seen_d
eco_connect ${near}sdfh_0 CLK [eco_net_of $strobe CLK]
eco_output ${near}sdfh_0 QN eco_stall_seen_n

# STALL STROBE
# The strobe's D becomes the event AND stall_seen, a NOR2 of the inverted event and the flop's QN.
eco_connect ${next}inv_0 A $event
eco_output ${next}inv_0 Y eco_event_n
eco_connect ${next}nor2_0 A eco_event_n
eco_connect ${next}nor2_0 B eco_stall_seen_n
eco_output ${next}nor2_0 Y eco_stall_count
eco_connect $strobe D eco_stall_count
