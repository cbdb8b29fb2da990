# Mignonette-PZU, 256-key derivative: the 1.25 GHz part with 8-bit key IDs, its key store in ten 256x32
# SRAMs, in a 2.5:1 outline sized for its own netlist. Everything but the SRAMs and the outline is the
# 1.25 GHz part's.

kind = "block"
kit = "asap7"
cells = 104000                      # ceiling: twice the planned 52,000 placed cells

[limits]
ir_drop_pct = 2.5                   # static drop per rail

[routing]
top_layer = "M7"                    # M8 and M9 carry the chip grid's supplies

[power.macro_mw]                    # SRAM power for IR analysis, at one access per cycle: the 1.125 GHz
fakeram7_256x32 = 2.222             # figures scaled by 1.25 / 1.125; the 256x32 takes the 128x64's 2.0 mW
fakeram7_64x256 = 3.889             # (same capacity, half the bits a read on bit lines twice as long),
fakeram7_64x28 = 0.889              # a planning estimate

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8                     # 1.25 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.6                     # 625 MHz, made from core_clk and phase-aligned
uncertainty_ns = [0.008, 0.054]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0                     # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.054]

# PORTS, FUNCTIONAL MODE

[[timing.port]]
name = ["kiw_*", "krw_*"]
modes = ["func"]
input_pct = [0, 35]                 # abutted neighbour
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["kie_*", "kre_*"]
modes = ["func"]
output_pct = [0, 35]
load_ff = 4

[[timing.port]]
name = ["req_*", "lk_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]                        # clocks, resets and scan pins
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# PORTS, SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# GOALS

[[goal]]
figure = "bench_cycles_per_line"    # sustained, one line every 64/N cycles at N = 3
max = 21.333

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 3

[[goal]]
figure = "bench_chain_latency_cycles"
max = 3

[[goal]]
figure = "die_area_um2"             # 2.5:1 at 53% of about 6,830 um2 of cells and 6,799 um2 of SRAMs,
max = 27000                         # with room for about 4% more cell area than planned
