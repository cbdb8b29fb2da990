# Metal-only ECO on the routed database of a release: the ECO's layout against its start, and its netlist
# against the patched RTL, which make eco builds in build/eco/NAME with the patch in eco/NAME. The ECO is
# judged as the 1.25 GHz part, the grade that the layout closes at.
include = ["signoff/pzu_1g25.limits.toml", "signoff/pzu.common.toml"]
name = "pzu-eco-$eco"
design = "build/eco/$eco/src/design.json"

[vars]
eco = "trial"

[files]
synth = "build/eco/$eco/mapped.v"  # the patched RTL's netlist with the release's flop polarity
def = "build/eco/$eco/final.def"
gds = "build/eco/$eco/final.gds"

[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: every cell of the release stays in its place with its master, spares and version ties included"

# TARGETS
# Those of the 1.25 GHz part: the workload's power at TT, and the standard-cell area with the spare cells in.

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
