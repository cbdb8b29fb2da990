# SRAM MACROS

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/sim/fakeram7_64x28.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "layout swaps the flops for scan flops and stitches 16 chains after placement, and the RTL ties scan_out low"

# COVERAGE

[[coverage.exclude]]
module = "pzu_engine"
text = ["end else if (advance) begin"]
reason = "the hash of a line ends well before the next line's low pair, and the line buffer grants every engine write within a few cycles, so the freeze is never needed; the mutant proof found stall stuck at 0 equivalent"

[[coverage.exclude]]
module = "pzu_gf64_hash"
text = ["end else if (multiplying) begin"]
reason = "the work clock gate opens only for tail_load, multiplying or word_load, so with tail_load low one of word_load and multiplying always holds"

[[coverage.exclude]]
module = "pzu_key_store"
text = ["end else if (install_write[4]) begin"]
reason = "the clock gate of the installed vector opens only in reset or for a word-4 install, so one of the two arms is always taken"

# POLARITY
# These registers store the complement of the RTL's value: the layout's first step takes the inverter from
# their QN into the cell before D (flow/polarity.tcl, listed in build/flow/polarity.txt). The rtl check pairs
# registers by value, so what they feed rests on its random runs. The project's own equivalence jobs prove
# synthesis's netlist equal to the RTL (make equiv) and this netlist equal to synthesis's (make equiv-mapped).

[[retimed]]
registers = [
  "g_engine[0].u_engine.u_hash.acc_q",
  "g_engine[0].u_engine.u_hash.digit",
  "g_engine[0].u_engine.u_hash.key_q",
  "g_engine[0].u_engine.u_hash.word_q",
  "g_engine[0].u_engine.u_round.substituted_q",
  "g_engine[1].u_engine.u_hash.acc_q",
  "g_engine[1].u_engine.u_hash.key_q",
  "g_engine[1].u_engine.u_key_expand.round_key",
  "g_engine[1].u_engine.u_round.substituted_q",
  "g_engine[2].u_engine.u_hash.acc_q",
  "g_engine[2].u_engine.u_hash.key_q",
  "g_engine[2].u_engine.u_round.substituted_q",
  "u_ctrl.u_regs.response_rdata",
  "u_drain.capture_line",
  "u_drain.wr_data",
  "u_drain.wr_mac",
  "u_key_chain.kie_valid",
  "u_key_chain.kre_busy",
  "u_key_chain.kre_key_id",
  "u_key_chain.kre_valid",
  "u_key_chain.middle_install_data",
  "u_key_chain.middle_install_pending",
  "u_key_chain.middle_install_valid",
  "u_key_chain.middle_install_word",
  "u_key_pending.pending_key_id",
  "u_page_table.lk_resp_hit",
  "u_page_table.lk_resp_valid",
  "u_page_table.lookup_force_1",
]
reason = "each stores the complement of its RTL value, so that its scan flop's QN gives the true value without an inverter"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = [
  "s_axi_araddr[0]",
  "s_axi_araddr[1]",
  "s_axi_awaddr[0]",
  "s_axi_awaddr[1]",
  "s_axi_wdata[3]",
  "s_axi_wdata[4]",
  "s_axi_wdata[5]",
  "s_axi_wdata[6]",
  "s_axi_wdata[7]",
  "s_axi_wdata[8]",
  "s_axi_wdata[9]",
  "s_axi_wdata[10]",
  "s_axi_wdata[11]",
  "s_axi_wdata[12]",
  "s_axi_wdata[13]",
  "s_axi_wdata[14]",
  "s_axi_wdata[15]",
  "s_axi_wdata[16]",
  "s_axi_wdata[17]",
  "s_axi_wdata[18]",
  "s_axi_wdata[19]",
  "s_axi_wdata[20]",
  "s_axi_wdata[21]",
  "s_axi_wdata[22]",
  "s_axi_wdata[23]",
  "s_axi_wdata[24]",
  "s_axi_wdata[25]",
  "s_axi_wdata[26]",
  "s_axi_wdata[27]",
  "s_axi_wdata[28]",
  "s_axi_wdata[29]",
  "s_axi_wdata[30]",
  "s_axi_wdata[31]",
  "s_axi_wstrb[1]",
  "s_axi_wstrb[2]",
  "s_axi_wstrb[3]",
]
reason = "registers are 32-bit words, so address bits 1:0 are ignored, and CTRL and ERROR use only bits 2:0 of byte 0"
