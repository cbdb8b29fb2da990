# Mignonette-PZU: RTL checks, synthesis, layout stages, sign-off and hand-off views.
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
export FLOW_HOME

# SPEED GRADES, OUTLINES AND PARTS
# The 128-key RTL in two outlines and the 256-key derivative in its own make four parts. The 2.5:1 layout
# (OUTLINE=wide, build/flow) serves 1g25 (1.25 GHz, the grade that it closes at) and 1g125 (1.125 GHz), whose
# files keep the names of the releases before the faster part. The 1.6:1 layout (OUTLINE=narrow,
# build/flow_narrow) serves the narrow part at 1.25 GHz. The derivative (OUTLINE=k256, top pzu_k256, build/flow_k256)
# is the k256 part at 1.25 GHz, from its own design description and synthesis. GRADE and OUTLINE pick one where
# one is needed, and narrow-TARGET and k256-TARGET run TARGET on those layouts.
GRADES := 1g25 1g125
GRADE ?= 1g25
OUTLINES := wide narrow k256
OUTLINE ?= wide
PARTS := 1g25 1g125 narrow k256
SINGLE_GRADE_OUTLINES := narrow k256
grade_name = $(if $(filter 1g125,$(1)),pzu,$(if $(filter 1g25,$(1)),pzu_1g25,$(error unknown speed grade '$(1)': 1g25 or 1g125)))
grade_config = signoff/$(call grade_name,$(1)).toml
outline_suffix = $(if $(filter wide,$(1)),,$(if $(filter $(SINGLE_GRADE_OUTLINES),$(1)),_$(1),$(error unknown outline '$(1)': $(OUTLINES))))
OUTLINE_SUFFIX := $(call outline_suffix,$(OUTLINE))
OUTLINE_GRADES := $(if $(filter $(SINGLE_GRADE_OUTLINES),$(OUTLINE)),1g25,$(GRADES))
part_grade = $(if $(filter $(SINGLE_GRADE_OUTLINES),$(1)),1g25,$(1))
part_outline = $(if $(filter $(SINGLE_GRADE_OUTLINES),$(1)),$(1),wide)
part_name = $(if $(filter $(SINGLE_GRADE_OUTLINES),$(1)),pzu_$(1),$(call grade_name,$(1)))
part_config = signoff/$(call part_name,$(1)).toml
part_prefix = $(if $(filter $(SINGLE_GRADE_OUTLINES),$(1)),$(1)-)
PART := $(if $(filter $(SINGLE_GRADE_OUTLINES),$(OUTLINE)),$(OUTLINE),$(GRADE))

# The netlist of a layout: the derivative has its own top, design description, key SRAM and synthesis folder.
NETLIST_SUFFIX := $(if $(filter k256,$(OUTLINE)),_k256)
TOP := $(if $(filter k256,$(OUTLINE)),pzu_k256,pzu)
DESIGN_FILE := $(if $(filter k256,$(OUTLINE)),design_k256.json,design.json)
KEY_MACRO := $(if $(filter k256,$(OUTLINE)),fakeram7_256x32,fakeram7_128x64)
MACROS := $(KEY_MACRO) fakeram7_64x256 fakeram7_64x28
SIGNOFF_CONFIG = $(call part_config,$(PART))
FLOW_OUT ?= build/flow$(OUTLINE_SUFFIX)

include tools/tools.mk
include tools/pnr.mk
include tools/sim.mk
include formal/model.mk
include tools/views.mk

.DEFAULT_GOAL := place
.PHONY: vectors test-model function bench mutants place early early-layouts floorplan-check ci signoff own-checks handoff scan-shift-final \
        layouts layouts-placed $(addprefix signoff-run-,$(PARTS)) $(addprefix grade-checks-,$(PARTS))

# The same target on the narrow layout or the derivative's, in their own folders.
narrow-%:
	$(MAKE) --no-print-directory OUTLINE=narrow $*

k256-%:
	$(MAKE) --no-print-directory OUTLINE=k256 $*

# REFERENCE MODEL AND VECTORS
vectors:
	$(PYTHON) model/gen_vectors.py

test-model:
	$(PYTHON) -m pytest -q model

# DESIGN DESCRIPTIONS
# The 1.25 GHz part's sign-off reads design.json with its own clocks, and the derivative's reads it with those
# clocks, its own top and key SRAM and the bench's defines for 256 keys; both are written from design.json.
.PHONY: design-check
design_1g25.json design_k256.json: design_%.json: design.json scripts/grade_design.py
	$(PYTHON) scripts/grade_design.py --source design.json --part $* --out $@

design-check:
	$(PYTHON) scripts/grade_design.py --source design.json --part 1g25 --out design_1g25.json --check
	$(PYTHON) scripts/grade_design.py --source design.json --part k256 --out design_k256.json --check

# FUNCTION
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function$(OUTLINE_SUFFIX) -j 4

# The bench alone, for the derivative's 256-key runs in CI.
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench$(OUTLINE_SUFFIX) -j 4

mutants:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

# LAYOUT THROUGH PLACEMENT
place: flow-place

early: $(FLOW_OUT)/placed.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_OUT)/placed.def --out build/signoff/early$(OUTLINE_SUFFIX)

# The three layouts' early runs side by side, each in its own folder; CI waits about a third as long.
early-layouts:
	$(MAKE) --no-print-directory -j 3 early narrow-early k256-early

# The three layouts side by side, each on its own pinned threads: both 128-key outlines from one synthesis,
# and the derivative from its own.
layouts-placed: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory -j 3 flow-place narrow-flow-place k256-flow-place

layouts: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory -j 3 flow narrow-flow k256-flow

floorplan-check: flow-check

# LANDING CHECKS
CI_STEPS := design-check test-model function k256-bench xcheck k256-xcheck ctrl-bench k256-ctrl-bench synth k256-synth layouts-placed \
  equiv equiv-mapped equiv-placed narrow-equiv-placed k256-equiv k256-equiv-mapped k256-equiv-placed \
  early-layouts floorplan-check narrow-floorplan-check k256-floorplan-check \
  spare-reach-placed narrow-spare-reach-placed k256-spare-reach-placed scan-shift narrow-scan-shift k256-scan-shift

ci:
	scripts/run_steps.sh $(CI_STEPS)

# SIGN-OFF
# Everything from a clean checkout to GDS, both outlines side by side. Then two lanes run side by side: the
# sign-off command with the power report for each part, one run at a time, and the own checks, which
# never start the sign-off command: for each part those that depend on the period, on each outline those
# that do not, and the flow's timer against OpenSTA for each part. Each step runs even if one before it
# failed, and the target fails if any did. Later steps read the layouts as they stand.
SIGNOFF_RUNS := $(foreach part,$(PARTS),signoff-run-$(part) power-report-$(part))
SIGNOFF_CHECKS := $(addprefix grade-checks-,$(PARTS)) own-checks narrow-own-checks k256-own-checks \
  $(addprefix timer-correlation-,$(GRADES)) narrow-timer-correlation-1g25 k256-timer-correlation-1g25
# Threads of the own checks' view and timing sessions, beside the sign-off command's.
CHECK_JOBS ?= 3

# Each run renews its own rows of runs/signoff.csv, which is committed with the run's record. Sign-off
# writes no other record file, so the rows are told apart by the configuration's name: pzu (1g125),
# pzu_1g25 (1g25) and pzu_narrow (narrow).
SIGNOFF_JOBS ?= 8
$(addprefix signoff-run-,$(PARTS)): signoff-run-%:
	$(SIGNOFF) run $(call part_config,$*) -j $(SIGNOFF_JOBS) --record

# The own checks that depend on the period, for one part on its layout: the routed design's timing reports,
# the hand-off SDC with its check, and the abutted pair.
$(addprefix grade-checks-,$(PARTS)): grade-checks-%:
	STEPS_LOG_DIR=build/own-checks/$* scripts/run_steps.sh \
	  $(addprefix $(call part_prefix,$*),flow-report-$(call part_grade,$*) sdc-check-$(call part_grade,$*) abut-check-$(call part_grade,$*))

# The own checks that do not depend on the period, once an outline. Those that read constraints take GRADE's.
own-checks:
	STEPS_LOG_DIR=build/own-checks$(OUTLINE_SUFFIX) scripts/run_steps.sh xcheck floorplan-check flow-clocks scan-shift-final arc-check \
	  cell-report spare-reach

# The routed design's chains are those that the tree stage ordered.
scan-shift-final: $(FLOW_OUT)/final.v $(FLOW_OUT)/chains_final.txt
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW_OUT)/final.v SCAN_CHAINS=$(FLOW_OUT)/chains_final.txt \
	  SCAN_POLARITY=$(FLOW_OUT)/polarity.txt

signoff:
	@mkdir -p build/signoff-steps
	STEPS_LOG_DIR=build/signoff-steps scripts/run_steps.sh layouts; layouts=$$?; \
	STEPS_LOG_DIR=build/signoff-steps scripts/run_steps.sh $(SIGNOFF_RUNS) > build/signoff-steps/runs.txt 2>&1 & runs=$$!; \
	STEPS_LOG_DIR=build/signoff-steps MAKEFLAGS=-j$(CHECK_JOBS) scripts/run_steps.sh $(SIGNOFF_CHECKS) \
	  > build/signoff-steps/checks.txt 2>&1; checks=$$?; wait $$runs; runs=$$?; \
	cat build/signoff-steps/runs.txt build/signoff-steps/checks.txt; \
	[ $$layouts -eq 0 ] && [ $$runs -eq 0 ] && [ $$checks -eq 0 ]

# POWER AND CELL REPORTS
# Both read the routed layout and a part's last sign-off run as they stand, so neither names them as
# prerequisites. A part's reports go to build/reports/PART, and an outline's spare report beside them.
.PHONY: power-report cell-report spare-reach spare-reach-placed $(addprefix power-report-,$(PARTS))
REPORTS_OUT := build/reports
# Placed cells, with the spares counted beside them.
CELL_LIMIT ?= 53000
part_signoff_out = build/signoff/$(call part_name,$(1))
part_def = build/flow$(call outline_suffix,$(call part_outline,$(1)))/final.def

power-report: power-report-$(PART)

$(addprefix power-report-,$(PARTS)): power-report-%:
	$(PYTHON) scripts/cell_groups.py power --def $(call part_def,$*) --config $(call part_config,$*) \
	  --instances $(call part_signoff_out,$*)/power/instances.tsv --report $(call part_signoff_out,$*)/report.json \
	  --out $(REPORTS_OUT)/$*/power.rpt

cell-report:
	$(PYTHON) scripts/cell_groups.py cells --def $(FLOW_OUT)/final.def --config $(SIGNOFF_CONFIG) \
	  --limit $(CELL_LIMIT) --out $(REPORTS_OUT)/$(PART)/cells.rpt

# Every cell of the design within 20 um of a cluster whose spares are all still free, on the routed layout and, in
# CI, the placed one.
SPARE_DEF ?= $(FLOW_OUT)/final.def
SPARE_REPORT = $(REPORTS_OUT)/spares$(OUTLINE_SUFFIX).rpt
spare-reach:
	$(PYTHON) scripts/spare_reach.py --def $(SPARE_DEF) --settings flow/config.tcl --out $(SPARE_REPORT)

spare-reach-placed: $(FLOW_OUT)/placed.def
	$(MAKE) --no-print-directory spare-reach SPARE_DEF=$(FLOW_OUT)/placed.def

# The layout first (nothing to do after make signoff), then the views, which read it and never rebuild it.
# The views hold one SDC a speed grade and mode.
handoff:
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory views sdc-check
	$(PYTHON) scripts/spare_reach.py --def $(FLOW_OUT)/final.def --settings flow/config.tcl \
	  --out $(SPARE_REPORT) --listing $(VIEWS_OUT)/spares.txt
	$(if $(filter wide,$(OUTLINE)),$(MAKE) --no-print-directory narrow-handoff)
	$(if $(filter wide,$(OUTLINE)),$(MAKE) --no-print-directory k256-handoff)

# METAL-ONLY ECO
# eco/NAME holds a change after release: the RTL patch, the bench's patched expectations and the gate-level
# edit. A patched copy of the sources, its netlist and the changed layout go to build/eco/NAME (narrow_NAME on
# the narrow layout, k256_NAME on the derivative's); the release's sources and layout stay as they are. The
# edit starts from the routed database in ECO_START. The copy's design description is the 1.25 GHz part's,
# the grade at which every ECO is judged, and on the derivative's layout the derivative's own.
ECO ?= trial
ECO_DIR := build/eco/$(if $(filter wide,$(OUTLINE)),,$(OUTLINE)_)$(ECO)
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(if $(filter k256,$(OUTLINE)),design_k256.json,design_1g25.json)
ECO_SIGNOFF_OUT := build/signoff/pzu$(subst _,-,$(OUTLINE_SUFFIX))-eco-$(ECO)
ECO_START ?= $(FLOW_OUT)/final.odb
ECO_CONFIG := signoff/pzu$(OUTLINE_SUFFIX)_eco.toml
ECO_CHECKS ?= frozen,equiv,rtl,structure,routing,drc,lvs,slack,clocks
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_DERIVED = final.gds final.spef final_*.rpt clocks.rpt clocks_*.log views

.PHONY: eco eco-source eco-synth eco-layout eco-finish eco-equiv eco-signoff eco-bench
eco: eco-source eco-synth eco-layout eco-finish eco-equiv eco-signoff eco-bench

eco-source:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests $(ECO_SRC)/
	cp $(ECO_DESIGN) $(ECO_SRC)/design.json
	patch -s -p1 -d $(ECO_SRC) < eco/$(ECO)/rtl.patch
	if [ -f eco/$(ECO)/bench.patch ]; then patch -s -p1 -d $(ECO_SRC) < eco/$(ECO)/bench.patch; fi
	$(PYTHON) scripts/eco_design.py $(ECO_SRC) > $(ECO_SRC)/design.json.new
	mv $(ECO_SRC)/design.json.new $(ECO_SRC)/design.json

# The patched RTL's netlist, with the flops that the release stores complemented turned the same way, is
# the ECO's synthesis netlist for sign-off (flow/eco_polarity.tcl, in OpenROAD). That step takes the top
# from the outline's settings, so the outline goes into its environment.
eco-synth: export OUTLINE := $(OUTLINE)
eco-synth:
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL)"
	FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(abspath $(ECO_DIR)) ECO_SYNTH=$(abspath $(ECO_DIR))/synth/$(TOP).v \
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
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_DIR)/synth/$(TOP).v EQUIV_DIR=$(ECO_DIR)/eq/synth \
	  RTL_FILES="$(ECO_RTL)"
	EQUIV_GOLDEN=$(ECO_DIR)/synth/$(TOP).v $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_DIR)/mapped.v \
	  EQUIV_DIR=$(ECO_DIR)/eq/mapped
	EQUIV_GOLDEN=$(ECO_DIR)/mapped.v $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(ECO_DIR)/final.v \
	  EQUIV_DIR=$(ECO_DIR)/eq/final

eco-signoff:
	$(SIGNOFF) run $(ECO_CONFIG) -D eco=$(ECO) --only $(ECO_CHECKS) --out $(ECO_SIGNOFF_OUT) -j $(SIGNOFF_JOBS)

# The bench of the patched copy, on its RTL and on the changed layout's netlist.
eco-bench:
	$(SIGNOFF) run $(ECO_CONFIG) -D eco=$(ECO) --only bench,gatesim --out $(ECO_SIGNOFF_OUT)-bench -j $(SIGNOFF_JOBS)

# The README's picture: the three routed layouts side by side at one scale, from the flow's own pictures.
doc/layout.png: build/flow/final.png build/flow_narrow/final.png build/flow_k256/final.png
	convert build/flow/final.png \( -size 80x1 xc:white \) build/flow_narrow/final.png \( -size 80x1 xc:white \) \
	  build/flow_k256/final.png -background white -gravity south +append +repage -resize 1200x -colors 16 -depth 8 $@
