# Metal-only ECO on the 256-key derivative's routed database: the ECO's layout against its start, and its
# netlist against the patched RTL, which make k256-eco builds in build/eco/k256_NAME with the patch in
# eco/NAME.
include = ["signoff/pzu_k256.limits.toml", "signoff/pzu_k256.common.toml"]
name = "pzu-k256-eco-$eco"
design = "build/eco/k256_$eco/src/design.json"

[vars]
eco = "trial"

[files]
synth = "build/eco/k256_$eco/mapped.v"  # the patched RTL's netlist with the release's flop polarity
def = "build/eco/k256_$eco/final.def"
gds = "build/eco/k256_$eco/final.gds"

[frozen]
start = "build/flow_k256/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: every cell of the release stays in its place with its master, spares and version ties included"

# TARGETS
# Those of the derivative: the workload's power at TT, and the standard-cell area with the spare cells in.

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
