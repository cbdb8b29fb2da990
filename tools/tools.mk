# SYNTHESIS AND EQUIVALENCE TOOLS
SYNTH_TOOL := gatesyn
EQUIV_TOOL := eqcheck
SYNTH_THREADS := 8
EQUIV_THREADS := 8
EQUIV_WALL_S := 1800

SYNTH_DIR := build/synth$(NETLIST_SUFFIX)
SYNTH_LIB_DIR := $(SYNTH_DIR)/lib
SYNTH_SDC := constraints/pzu_flow.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR ?= build/eq$(NETLIST_SUFFIX)
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_PLACED_NETLIST ?= $(FLOW_OUT)/placed.v
SIZING_ENGINES := 1 2 3

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner standard cells, unpacked at run time: LVT for synthesis, and every flavour for the
# equivalence of layout netlists.
cell_libs = $(foreach group,AO_$(1)_SS_nldm_211120 INVBUF_$(1)_SS_nldm_220122 OA_$(1)_SS_nldm_211120 \
              SIMPLE_$(1)_SS_nldm_211120 SEQ_$(1)_SS_nldm_220123,$(SYNTH_LIB_DIR)/asap7sc7p5t_$(group).lib)
SYNTH_LIBS := $(call cell_libs,LVT)
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(call cell_libs,$(vt)))

SYNTH_TOP := $(TOP)
SYNTH_MACROS := $(MACROS)
EQUIV_TOP := $(TOP)
EQUIV_MACROS := $(MACROS)
export SYNTH_TOOL SYNTH_THREADS SYNTH_LIB_DIR SYNTH_SDC SYNTH_TOP SYNTH_MACROS EQUIV_THREADS EQUIV_WALL_S EQUIV_TOP EQUIV_MACROS
SYNTH_RTL = $(RTL_FILES)
EQUIV_RTL = $(RTL_FILES)
export SYNTH_RTL EQUIV_RTL

.PHONY: synth synth-sizing equiv equiv-mapped equiv-placed

$(SYNTH_LIB_DIR)/%.lib: $(ASAP7_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@.part
	mv $@.part $@

$(SYNTH_LIB_DIR)/%.lib: $(ASAP7_NLDM)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) $(DESIGN_FILE) tools/synth.tcl $(SYNTH_LIBS)
	@mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_ENGINES= $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/$(TOP)_cells.txt

# The engine count is a parameter of the top; this study overrides it here only, and the RTL default stands.
synth-sizing: $(SYNTH_LIBS)
	for engines in $(SIZING_ENGINES); do \
	  mkdir -p $(SYNTH_DIR)/engines_$$engines; \
	  SYNTH_OUT=$(SYNTH_DIR)/engines_$$engines SYNTH_ENGINES=$$engines \
	    $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/engines_$$engines/synth.log 2>&1 || exit 1; \
	done
	{ awk '{ printf "%s ", $$1 } END { print "" }' \
	    $(SYNTH_DIR)/engines_$(firstword $(SIZING_ENGINES))/$(TOP)_cells.txt; \
	  for engines in $(SIZING_ENGINES); do \
	    awk '{ printf "%s ", $$2 } END { print "" }' $(SYNTH_DIR)/engines_$$engines/$(TOP)_cells.txt; \
	  done; } | column -t > $(SYNTH_DIR)/sizing.txt
	cat $(SYNTH_DIR)/sizing.txt

# EQUIVALENCE
# Only exit 0 passes: 1 is a difference, and 2 is no answer within the budget.
equiv: $(EQUIV_NETLIST) $(EQUIV_LIBS)
	tclsh tools/eqcheck_job.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h "Verdict" eqcheck.out; exit $$status

# The netlist after the layout's polarity step, against synthesis's netlist, with registers free (eqcheck's
# one-to-one pairing with either polarity gave no answer here, even for synthesis's netlist against the RTL:
# INCONCLUSIVE, unmatched registers).
# make equiv proves synthesis's netlist against the RTL.
equiv-mapped: $(FLOW_OUT)/mapped.v $(SYNTH_NETLIST)
	EQUIV_GOLDEN=$(SYNTH_NETLIST) $(MAKE) --no-print-directory equiv \
	  EQUIV_NETLIST=$(FLOW_OUT)/mapped.v EQUIV_DIR=build/eq/mapped$(OUTLINE_SUFFIX)

# The last netlist of the layout, with its scan chains, against the netlist after the polarity step; with
# make equiv-mapped and make equiv this closes the chain from the RTL. Against the RTL directly, with
# synthesis's stages as hints, eqcheck found no relation between the registers within 1,000 s once some
# flops stored the complement.
equiv-placed: $(EQUIV_PLACED_NETLIST) $(FLOW_OUT)/mapped.v
	EQUIV_GOLDEN=$(FLOW_OUT)/mapped.v $(MAKE) --no-print-directory equiv \
	  EQUIV_NETLIST=$(EQUIV_PLACED_NETLIST) EQUIV_DIR=build/eq/placed$(OUTLINE_SUFFIX)
