include = ["signoff/pzu_narrow.limits.toml", "signoff/pzu.common.toml"]
design = "design_1g25.json"         # the 1.25 GHz part's clocks (scripts/grade_design.py)

[files]
synth = "build/flow_narrow/mapped.v"      # synthesis's netlist after the flops' polarity step of the layout flow
def = "build/flow_narrow/final.def"
gds = "build/flow_narrow/final.gds"

# TARGETS
# The 1.6:1 outline (OUTLINE=narrow) at 1.25 GHz, with the 2.5:1 part's goals at that grade: the workload's
# power at TT, and the standard-cell area with the spare cells in. Placed cells are at most 53,000, spares
# counted beside them (make narrow-cell-report).

[[goal]]
figure = "power_mw"
max = 55.5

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
command = "make xcheck"
says = "XCHECK FAIL"
release = true

[[fault]]
name = "floorplan_rotated_sram"
build = "python3 tests/cases/faults/rotate_macro.py build/flow_narrow/placed.def"
command = "python3 scripts/check_floorplan.py --def build/flow_narrow/placed.def --netlist build/synth/pzu.v --chains build/flow_narrow/chains.txt --settings flow/config.tcl --outline narrow"
says = "FAIL macros"
needs = ["build/flow_narrow/placed.def", "build/synth/pzu.v", "build/flow_narrow/chains.txt"]
release = true

[[fault]]
name = "clock_weak_root"
build = "python3 tests/cases/faults/weak_clock_root.py build/flow_narrow/final.def && rm -f build/flow_narrow/clocks.rpt"
command = "make OUTLINE=narrow -o build/flow_narrow/final.def -o build/flow_narrow/final.spef flow-clocks"
says = "clock func SS FAIL"
needs = ["build/flow_narrow/final.def", "build/flow_narrow/final.spef"]
release = true

[[fault]]
name = "scan_swapped_chain_order"
build = "python3 tests/cases/faults/swap_chain_order.py build/flow_narrow/chains_final.txt"
command = "make OUTLINE=narrow -o build/flow_narrow/final.v -o build/flow_narrow/chains_final.txt scan-shift SCAN_NETLIST=build/flow_narrow/final.v SCAN_CHAINS=build/flow_narrow/chains_final.txt"
says = "SCAN SHIFT FAIL"
needs = ["build/flow_narrow/final.v", "build/flow_narrow/chains_final.txt"]
release = true

[[fault]]
name = "scan_flipped_polarity"
build = "python3 tests/cases/faults/flip_stored_polarity.py build/flow_narrow/chains_final.txt"
command = "make OUTLINE=narrow -o build/flow_narrow/final.v -o build/flow_narrow/chains_final.txt -o build/flow_narrow/polarity.txt scan-shift SCAN_NETLIST=build/flow_narrow/final.v SCAN_CHAINS=build/flow_narrow/chains_final.txt SCAN_POLARITY=build/flow_narrow/polarity.txt"
says = "SCAN SHIFT FAIL"
needs = ["build/flow_narrow/final.v", "build/flow_narrow/chains_final.txt", "build/flow_narrow/polarity.txt"]
release = true

[[fault]]
name = "arc_shifted_clock_to_output"
build = "python3 tests/cases/faults/shift_liberty_arc.py build/views_narrow/pzu_SS.lib kie_valid rising_edge 25"
command = "make OUTLINE=narrow arc-recheck RECHECK_CORNER=SS"
says = "arc_check SS FAIL"
needs = ["build/views_narrow/pzu_SS.lib", "build/views_narrow/pzu.v", "build/views_narrow/pzu_SS.spef", "build/views_narrow/arcs/SS_netlist.tsv"]
release = true

[[fault]]
name = "abut_late_chain_setup"
build = "python3 tests/cases/faults/shift_liberty_arc.py build/views_narrow/pzu_SS.lib kiw_valid setup_rising 400"
command = "make OUTLINE=narrow abut-recheck RECHECK_CORNER=SS GRADE=1g25"
says = "abut_check 1g25 model SS setup FAIL"
needs = ["build/views_narrow/pzu_SS.lib", "build/views_narrow/pzu.v"]
release = true

[[fault]]
name = "cell_count_over_limit"
build = "python3 tests/cases/faults/copy_placed_cells.py build/flow_narrow/final.def"
command = "make OUTLINE=narrow cell-report"
says = "cell_count FAIL"
needs = ["build/flow_narrow/final.def"]
release = true

[[fault]]
name = "spare_cluster_incomplete"
build = "python3 tests/cases/faults/drop_spare_cells.py build/flow_narrow/final.def"
command = "make OUTLINE=narrow spare-reach"
says = "spare_reach FAIL"
needs = ["build/flow_narrow/final.def"]
release = true
