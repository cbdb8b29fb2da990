# Mignonette-PZU: RTL checks, synthesis, layout stages, sign-off and hand-off views.
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
export FLOW_HOME

# SPEED GRADES
# One layout serves two parts: 1g25 (1.25 GHz, the grade that the layout closes at) and 1g125 (1.125 GHz),
# whose files keep the names of the releases before the faster part. GRADE picks one where one is needed.
GRADES := 1g25 1g125
GRADE ?= 1g25
grade_name = $(if $(filter 1g125,$(1)),pzu,$(if $(filter 1g25,$(1)),pzu_1g25,$(error unknown speed grade '$(1)': 1g25 or 1g125)))
grade_config = signoff/$(call grade_name,$(1)).toml
SIGNOFF_CONFIG = $(call grade_config,$(GRADE))

include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk
include formal/model.mk
include tools/views.mk

.DEFAULT_GOAL := place
.PHONY: vectors test-model function mutants place early floorplan-check ci signoff own-checks handoff scan-shift-final \
        $(addprefix signoff-run-,$(GRADES)) $(addprefix grade-checks-,$(GRADES))

# REFERENCE MODEL AND VECTORS
vectors:
	$(PYTHON) model/gen_vectors.py

test-model:
	$(PYTHON) -m pytest -q model

# DESIGN DESCRIPTIONS
# The 1.25 GHz part's sign-off reads design.json with its own clocks, written from design.json.
.PHONY: design-check
design_1g25.json: design.json scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py --source design.json --out $@

design-check:
	$(PYTHON) scripts/grade_design.py --source design.json --out design_1g25.json --check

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
CI_STEPS := design-check test-model function xcheck ctrl-bench synth flow-place equiv equiv-mapped equiv-placed early floorplan-check spare-reach-placed \
  scan-shift

ci:
	scripts/run_steps.sh $(CI_STEPS)

# SIGN-OFF
# Everything from a clean checkout to GDS, then at each speed grade the sign-off command, the power report
# and the own checks that depend on the period, then the own checks that do not, and the flow's timer
# against OpenSTA at each grade. Each step runs even if one before it failed, and the target fails if any
# did. The first step builds the layout, and the steps of each grade read it as it stands.
SIGNOFF_STEPS := flow $(foreach grade,$(GRADES),signoff-run-$(grade) power-report-$(grade) grade-checks-$(grade)) \
  own-checks $(addprefix timer-correlation-,$(GRADES))

# Each run renews its own rows of runs/signoff.csv, which is committed with the run's record. Sign-off
# writes no other record file, so the rows are told apart by the configuration's name: pzu (1g125) and
# pzu_1g25 (1g25).
SIGNOFF_JOBS ?= 8
$(addprefix signoff-run-,$(GRADES)): signoff-run-%:
	$(SIGNOFF) run $(call grade_config,$*) -j $(SIGNOFF_JOBS) --record

# The own checks that depend on the period, at one grade: the routed design's timing reports, the hand-off
# SDC with its check, and the abutted pair.
$(addprefix grade-checks-,$(GRADES)): grade-checks-%:
	STEPS_LOG_DIR=build/own-checks/$* scripts/run_steps.sh flow-report-$* sdc-check-$* abut-check-$*

# The own checks that do not depend on the period, once. Those that read constraints take GRADE's.
own-checks:
	STEPS_LOG_DIR=build/own-checks scripts/run_steps.sh xcheck floorplan-check flow-clocks scan-shift-final arc-check cell-report \
	  spare-reach

# The routed design's chains are those that the tree stage ordered.
scan-shift-final: $(FLOW_OUT)/final.v $(FLOW_OUT)/chains_final.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_OUT)/final.v SCAN_CHAINS=$(FLOW_OUT)/chains_final.txt \
	  SCAN_POLARITY=$(FLOW_OUT)/polarity.txt

signoff:
	STEPS_LOG_DIR=build/signoff-steps scripts/run_steps.sh $(SIGNOFF_STEPS)

# POWER AND CELL REPORTS
# Both read the routed layout and a grade's last sign-off run as they stand, so neither names them as
# prerequisites. A grade's reports go to build/reports/GRADE.
.PHONY: power-report cell-report spare-reach spare-reach-placed $(addprefix power-report-,$(GRADES))
REPORTS_OUT := build/reports
# Placed cells, with the spares counted beside them.
CELL_LIMIT ?= 53000
grade_signoff_out = build/signoff/$(call grade_name,$(1))

power-report: power-report-$(GRADE)

$(addprefix power-report-,$(GRADES)): power-report-%:
	$(PYTHON) scripts/cell_groups.py power --def $(FLOW_OUT)/final.def --config $(call grade_config,$*) \
	  --instances $(call grade_signoff_out,$*)/power/instances.tsv --report $(call grade_signoff_out,$*)/report.json \
	  --out $(REPORTS_OUT)/$*/power.rpt

cell-report:
	$(PYTHON) scripts/cell_groups.py cells --def $(FLOW_OUT)/final.def --config $(SIGNOFF_CONFIG) \
	  --limit $(CELL_LIMIT) --out $(REPORTS_OUT)/$(GRADE)/cells.rpt

# Every cell of the design within 20 um of a complete spare cluster, on the routed layout and, in CI, the placed one.
SPARE_DEF ?= $(FLOW_OUT)/final.def
spare-reach:
	$(PYTHON) scripts/spare_reach.py --def $(SPARE_DEF) --settings flow/config.tcl --out $(REPORTS_OUT)/spares.rpt

spare-reach-placed: $(FLOW_OUT)/placed.def
	$(MAKE) --no-print-directory spare-reach SPARE_DEF=$(FLOW_OUT)/placed.def

# The layout first (nothing to do after make signoff), then the views, which read it and never rebuild it.
# The views hold one SDC a speed grade and mode.
handoff:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory views sdc-check
	$(PYTHON) scripts/spare_reach.py --def $(FLOW_OUT)/final.def --settings flow/config.tcl \
	  --out $(REPORTS_OUT)/spares.rpt --listing build/views/spares.txt

# METAL-ONLY ECO
# eco/NAME holds a change after release: the RTL patch, the bench's patched expectations and the gate-level
# edit. A patched copy of the sources, its netlist and the changed layout go to build/eco/NAME; the
# release's sources and layout stay as they are. The edit starts from the routed database in ECO_START. The
# copy's design description is the 1.25 GHz part's, the grade at which the ECO is judged.
ECO ?= trial
ECO_DIR := build/eco/$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_START ?= $(FLOW_OUT)/final.odb
ECO_CONFIG := signoff/pzu_eco.toml
ECO_CHECKS ?= frozen,equiv,rtl,structure,routing,drc,lvs,slack,clocks
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_DERIVED = final.gds final.spef final_*.rpt clocks.rpt clocks_*.log views

.PHONY: eco eco-source eco-synth eco-layout eco-finish eco-equiv eco-signoff eco-bench
eco: eco-source eco-synth eco-layout eco-finish eco-equiv eco-signoff eco-bench

eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	cp design_1g25.json $(ECO_SRC)/design.json
	patch -s -p1 -d $(ECO_SRC) < eco/$(ECO)/rtl.patch
	if [ -f eco/$(ECO)/bench.patch ]; then patch -s -p1 -d $(ECO_SRC) < eco/$(ECO)/bench.patch; fi
	$(PYTHON) scripts/eco_design.py $(ECO_SRC) > $(ECO_SRC)/design.json.new
	mv $(ECO_SRC)/design.json.new $(ECO_SRC)/design.json

# The patched RTL's netlist, with the flops that the release stores complemented turned the same way, is
# the ECO's synthesis netlist for sign-off (flow/eco_polarity.tcl, in OpenROAD).
eco-synth:
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)"
	FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(abspath $(ECO_DIR)) ECO_SYNTH=$(abspath $(ECO_DIR))/synth/pzu.v \
	  ECO_POLARITY=$(abspath $(FLOW_OUT))/polarity.txt ECO_NETLIST=$(abspath $(ECO_DIR))/mapped.v \
	  openroad -no_splash -exit -threads 4 -log $(ECO_DIR)/eco_polarity.log flow/eco_polarity.tcl > /dev/null
	grep "^ECO polarity" $(ECO_DIR)/eco_polarity.log

eco-layout:
	rm -rf $(addprefix $(ECO_DIR)/,$(ECO_DERIVED))
	$(MAKE) --no-print-directory FLOW_OUT=$(ECO_DIR) ECO_START=$(ECO_START) ECO_EDIT=eco/$(ECO)/edit.tcl flow-eco-metal

# GDS, parasitics, timing reports, clock check and views of the changed layout.
eco-finish:
	$(MAKE) --no-print-directory FLOW_OUT=$(ECO_DIR) -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/final.def \
	  -o $(ECO_DIR)/final.v flow-gds flow-report flow-clocks
	$(MAKE) --no-print-directory FLOW_OUT=$(ECO_DIR) VIEWS_OUT=$(ECO_DIR)/views views

# The patched RTL against its netlist, that netlist against the one after the polarity step, and that
# against the changed layout's netlist.
eco-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_DIR)/synth/pzu.v EQUIV_DIR=$(ECO_DIR)/eq/synth \
	  RTL_FILES="$(ECO_RTL)"
	EQUIV_GOLDEN=$(ECO_DIR)/synth/pzu.v $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_DIR)/mapped.v \
	  EQUIV_DIR=$(ECO_DIR)/eq/mapped
	EQUIV_GOLDEN=$(ECO_DIR)/mapped.v $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_DIR)/final.v \
	  EQUIV_DIR=$(ECO_DIR)/eq/final

eco-signoff:
	$(SIGNOFF) run $(ECO_CONFIG) -D eco=$(ECO) --only $(ECO_CHECKS) --out build/signoff/pzu-eco-$(ECO) -j $(SIGNOFF_JOBS)

# The bench of the patched copy, on its RTL and on the changed layout's netlist.
eco-bench:
	$(SIGNOFF) run $(ECO_CONFIG) -D eco=$(ECO) --only bench,gatesim --out build/signoff/pzu-eco-$(ECO)-bench -j $(SIGNOFF_JOBS)

# The README's picture: the routed layout, scaled down from the flow's own picture.
doc/layout.png: $(FLOW_OUT)/final.png
	convert $< -resize 960x -colors 16 $@
