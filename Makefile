# Mignonette-PZU: RTL checks, synthesis, layout stages, sign-off and hand-off views.
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/pzu.toml
export FLOW_HOME

include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk
include formal/model.mk
include tools/views.mk

.DEFAULT_GOAL := place
.PHONY: vectors test-model function mutants place early floorplan-check ci signoff signoff-run own-checks handoff scan-shift-final

# REFERENCE MODEL AND VECTORS
vectors:
	$(PYTHON) model/gen_vectors.py

test-model:
	$(PYTHON) -m pytest -q model

# FUNCTION
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j 4

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# LAYOUT THROUGH PLACEMENT
place: flow-place

early: $(FLOW_OUT)/placed.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/placed.def --out build/signoff/early

floorplan-check: flow-check

# LANDING CHECKS
CI_STEPS := test-model function xcheck synth flow-place equiv equiv-mapped equiv-placed early floorplan-check scan-shift

ci:
	scripts/run_steps.sh $(CI_STEPS)

# SIGN-OFF
# Everything from a clean checkout to GDS, the sign-off command, then the project's own checks.
# Each step runs even if one before it failed, and the target fails if any did.
SIGNOFF_STEPS := signoff-run power-report own-checks

# The run renews runs/signoff.csv, which is committed with the run's record.
SIGNOFF_JOBS ?= 8
signoff-run: flow
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

own-checks: flow
	STEPS_LOG_DIR=build/own-checks scripts/run_steps.sh xcheck floorplan-check flow-clocks scan-shift-final views-check cell-report

# The routed design's chains are those that the tree stage ordered.
scan-shift-final: $(FLOW_OUT)/final.v $(FLOW_OUT)/chains_final.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_OUT)/final.v SCAN_CHAINS=$(FLOW_OUT)/chains_final.txt \
	  SCAN_POLARITY=$(FLOW_OUT)/polarity.txt

signoff:
	STEPS_LOG_DIR=build/signoff-steps scripts/run_steps.sh $(SIGNOFF_STEPS)

# POWER AND CELL REPORTS
# Both read the routed layout and the last sign-off run as they stand, so neither names them as prerequisites.
.PHONY: power-report cell-report
SIGNOFF_OUT := build/signoff/pzu
REPORTS_OUT := build/reports
CELL_LIMIT ?= 52000

power-report:
	$(PYTHON) scripts/cell_groups.py power --def $(FLOW_OUT)/final.def --config $(SIGNOFF_CONFIG) \
	  --instances $(SIGNOFF_OUT)/power/instances.tsv --report $(SIGNOFF_OUT)/report.json --out $(REPORTS_OUT)/power.rpt

cell-report:
	$(PYTHON) scripts/cell_groups.py cells --def $(FLOW_OUT)/final.def --config $(SIGNOFF_CONFIG) \
	  --limit $(CELL_LIMIT) --out $(REPORTS_OUT)/cells.rpt

# The layout first (nothing to do after make signoff), then the views, which read it and never rebuild it.
handoff:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory views sdc-check

# The README's picture: the routed layout, scaled down from the flow's own picture.
doc/layout.png: $(FLOW_OUT)/final.png
	convert $< -resize 960x -colors 16 $@
