include = ["signoff/pzu_k256.limits.toml", "signoff/pzu_k256.common.toml"]
design = "design_k256.json"         # design.json with the top pzu_k256, its key SRAM and the 1.25 GHz clocks (scripts/grade_design.py)

[files]
synth = "build/flow_k256/mapped.v"      # synthesis's netlist after the flops' polarity step of the layout flow
def = "build/flow_k256/final.def"
gds = "build/flow_k256/final.gds"

# TARGETS
# The 256-key derivative at 1.25 GHz. The workload's power at TT may reach 66.6 mW: the 1.25 GHz part's
# 34.8 mW for the cells and the SRAM views (its 55.5 mW goal less its 20.67 mW of fixed SRAM figures) beside
# the derivative's own 31.78 mW of fixed SRAM figures, which sign-off adds at one access per cycle (the
# specification, section "256-key derivative", "Power goal"). The standard-cell area goal, with the spare
# cells in, is the 1.25 GHz part's. Placed cells are at most 53,000, spares counted beside them
# (make k256-cell-report).

[[goal]]
figure = "power_mw"
max = 66.6

[[goal]]
figure = "cell_area_um2"
max = 8300

# MODES

[[mode]]
name = "func"
sdc = ["constraints/pzu_1g25_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pzu_1g25_shift.sdc"]

# FAULTS OF THE PROJECT'S OWN CHECKS
# Each plants one bad input that an own check of make signoff must catch; they run with --release.

[[fault]]
name = "xcheck_bvalid_reset"
patch = "tests/cases/faults/xcheck_bvalid_reset.patch"
command = "make k256-xcheck"
says = "XCHECK FAIL"
release = true

[[fault]]
name = "floorplan_rotated_sram"
build = "python3 tests/cases/faults/rotate_macro.py build/flow_k256/placed.def"
command = "python3 scripts/check_floorplan.py --def build/flow_k256/placed.def --netlist build/synth_k256/pzu_k256.v --chains build/flow_k256/chains.txt --settings flow/config.tcl --outline k256"
says = "FAIL macros"
needs = ["build/flow_k256/placed.def", "build/synth_k256/pzu_k256.v", "build/flow_k256/chains.txt"]
release = true

[[fault]]
name = "clock_weak_root"
build = "python3 tests/cases/faults/weak_clock_root.py build/flow_k256/final.def && rm -f build/flow_k256/clocks.rpt"
command = "make OUTLINE=k256 -o build/flow_k256/final.def -o build/flow_k256/final.spef flow-clocks"
says = "clock func SS FAIL"
needs = ["build/flow_k256/final.def", "build/flow_k256/final.spef"]
release = true

[[fault]]
name = "scan_swapped_chain_order"
build = "python3 tests/cases/faults/swap_chain_order.py build/flow_k256/chains_final.txt"
command = "make OUTLINE=k256 -o build/flow_k256/final.v -o build/flow_k256/chains_final.txt scan-shift SCAN_NETLIST=build/flow_k256/final.v SCAN_CHAINS=build/flow_k256/chains_final.txt"
says = "SCAN SHIFT FAIL"
needs = ["build/flow_k256/final.v", "build/flow_k256/chains_final.txt"]
release = true

[[fault]]
name = "scan_flipped_polarity"
build = "python3 tests/cases/faults/flip_stored_polarity.py build/flow_k256/chains_final.txt"
command = "make OUTLINE=k256 -o build/flow_k256/final.v -o build/flow_k256/chains_final.txt -o build/flow_k256/polarity.txt scan-shift SCAN_NETLIST=build/flow_k256/final.v SCAN_CHAINS=build/flow_k256/chains_final.txt SCAN_POLARITY=build/flow_k256/polarity.txt"
says = "SCAN SHIFT FAIL"
needs = ["build/flow_k256/final.v", "build/flow_k256/chains_final.txt", "build/flow_k256/polarity.txt"]
release = true

[[fault]]
name = "arc_shifted_clock_to_output"
build = "python3 tests/cases/faults/shift_liberty_arc.py build/views_k256/pzu_k256_SS.lib kie_valid rising_edge 25"
command = "make OUTLINE=k256 arc-recheck RECHECK_CORNER=SS"
says = "arc_check SS FAIL"
needs = ["build/views_k256/pzu_k256_SS.lib", "build/views_k256/pzu_k256.v", "build/views_k256/pzu_k256_SS.spef", "build/views_k256/arcs/SS_netlist.tsv"]
release = true

[[fault]]
name = "abut_late_chain_setup"
build = "python3 tests/cases/faults/shift_liberty_arc.py build/views_k256/pzu_k256_SS.lib kiw_valid setup_rising 400"
command = "make OUTLINE=k256 abut-recheck RECHECK_CORNER=SS GRADE=1g25"
says = "abut_check 1g25 model SS setup FAIL"
needs = ["build/views_k256/pzu_k256_SS.lib", "build/views_k256/pzu_k256.v"]
release = true

[[fault]]
name = "cell_count_over_limit"
build = "python3 tests/cases/faults/copy_placed_cells.py build/flow_k256/final.def"
command = "make OUTLINE=k256 cell-report"
says = "cell_count FAIL"
needs = ["build/flow_k256/final.def"]
release = true

[[fault]]
name = "spare_cluster_incomplete"
build = "python3 tests/cases/faults/drop_spare_cells.py build/flow_k256/final.def"
command = "make OUTLINE=k256 spare-reach"
says = "spare_reach FAIL"
needs = ["build/flow_k256/final.def"]
release = true
