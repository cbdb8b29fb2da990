# Metal-only ECO on the narrow part's routed database: the ECO's layout against its start, and its netlist
# against the patched RTL, which make narrow-eco builds in build/eco/narrow_NAME with the patch in eco/NAME.
include = ["signoff/pzu_narrow.limits.toml", "signoff/pzu.common.toml"]
name = "pzu-narrow-eco-$eco"
design = "build/eco/narrow_$eco/src/design.json"

[vars]
eco = "trial"

[files]
synth = "build/eco/narrow_$eco/mapped.v"  # the patched RTL's netlist with the release's flop polarity
def = "build/eco/narrow_$eco/final.def"
gds = "build/eco/narrow_$eco/final.gds"

[frozen]
start = "build/flow_narrow/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: every cell of the release stays in its place with its master, spares and version ties included"

# TARGETS
# Those of the narrow part: the workload's power at TT, and the standard-cell area with the spare cells in.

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
