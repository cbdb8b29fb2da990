include = ["signoff/pzu.limits.toml", "signoff/pzu.common.toml"]
design = "design.json"

[files]
synth = "build/flow/mapped.v"      # synthesis's netlist after the flops' polarity step of the layout flow
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# TARGETS
# The workload's power at TT as sign-off measures it, and the standard-cell area, both with the spare cells
# in. Placed cells (at most 53,000, spares counted beside them) are the project's own count, make cell-report.

[[goal]]
figure = "power_mw"
max = 50.0

[[goal]]
figure = "cell_area_um2"
max = 8300

# MODES

[[mode]]
name = "func"
sdc = ["constraints/pzu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pzu_shift.sdc"]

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
build = "python3 tests/cases/faults/rotate_macro.py build/flow/placed.def"
command = "python3 scripts/check_floorplan.py --def build/flow/placed.def --netlist build/synth/pzu.v --chains build/flow/chains.txt --settings flow/config.tcl"
says = "FAIL macros"
needs = ["build/flow/placed.def", "build/synth/pzu.v", "build/flow/chains.txt"]
release = true

[[fault]]
name = "clock_weak_root"
build = "python3 tests/cases/faults/weak_clock_root.py build/flow/final.def && rm -f build/flow/clocks.rpt"
command = "make -o build/flow/final.def -o build/flow/final.spef flow-clocks"
says = "clock func SS FAIL"
needs = ["build/flow/final.def", "build/flow/final.spef"]
release = true

[[fault]]
name = "scan_swapped_chain_order"
build = "python3 tests/cases/faults/swap_chain_order.py build/flow/chains_final.txt"
command = "make -o build/flow/final.v -o build/flow/chains_final.txt scan-shift SCAN_NETLIST=build/flow/final.v SCAN_CHAINS=build/flow/chains_final.txt"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/final.v", "build/flow/chains_final.txt"]
release = true

[[fault]]
name = "scan_flipped_polarity"
build = "python3 tests/cases/faults/flip_stored_polarity.py build/flow/chains_final.txt"
command = "make -o build/flow/final.v -o build/flow/chains_final.txt -o build/flow/polarity.txt scan-shift SCAN_NETLIST=build/flow/final.v SCAN_CHAINS=build/flow/chains_final.txt SCAN_POLARITY=build/flow/polarity.txt"
says = "SCAN SHIFT FAIL"
needs = ["build/flow/final.v", "build/flow/chains_final.txt", "build/flow/polarity.txt"]
release = true

[[fault]]
name = "arc_shifted_clock_to_output"
build = "python3 tests/cases/faults/shift_liberty_arc.py build/views/pzu_SS.lib kie_valid rising_edge 25"
command = "make arc-recheck RECHECK_CORNER=SS"
says = "arc_check SS FAIL"
needs = ["build/views/pzu_SS.lib", "build/views/pzu.v", "build/views/pzu_SS.spef", "build/views/arcs/SS_netlist.tsv"]
release = true

[[fault]]
name = "abut_late_chain_setup"
build = "python3 tests/cases/faults/shift_liberty_arc.py build/views/pzu_SS.lib kiw_valid setup_rising 400"
command = "make abut-recheck RECHECK_CORNER=SS GRADE=1g125"
says = "abut_check 1g125 model SS setup FAIL"
needs = ["build/views/pzu_SS.lib", "build/views/pzu.v"]
release = true

[[fault]]
name = "cell_count_over_limit"
build = "python3 tests/cases/faults/copy_placed_cells.py build/flow/final.def"
command = "make cell-report"
says = "cell_count FAIL"
needs = ["build/flow/final.def"]
release = true

[[fault]]
name = "spare_cluster_incomplete"
build = "python3 tests/cases/faults/drop_spare_cells.py build/flow/final.def"
command = "make spare-reach"
says = "spare_reach FAIL"
needs = ["build/flow/final.def"]
release = true
