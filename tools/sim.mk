# SIMULATOR
# Four-state event simulation on at most three threads; a run that hangs is cut off and fails.
SIM_TOOL := poppy
SIM_THREADS := 3
SIM_TIME_LIMIT_S := 1200
SIM_RUN = timeout $(SIM_TIME_LIMIT_S) $(SIM_TOOL) sim --timescale 1ns/1ps --threads $(SIM_THREADS) \
  --build-threads $(SIM_THREADS)
SIM_MACRO_MODELS := rtl/sim/fakeram7_128x64.sv rtl/sim/fakeram7_256x32.sv rtl/sim/fakeram7_64x256.sv rtl/sim/fakeram7_64x28.sv
# The derivative's benches instantiate its top with 8-bit key IDs.
SIM_PART_DEFINES := $(if $(filter k256,$(OUTLINE)),-D PZU_TOP=pzu_k256 -D PZU_KEY_ID_BITS=8)
SIM_CELL_MODELS := rtl/sim/ICGx1_ASAP7_75t_L.sv rtl/sim/TIEHIx1_ASAP7_75t_L.sv rtl/sim/TIELOx1_ASAP7_75t_L.sv

FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= laypnr
YOSYS ?= yosys

.PHONY: scan-shift xcheck scan-refresh

# SCAN SHIFT THROUGH THE STITCHED CHAINS
# The placed database gives the netlist by default; a routed one can be named with SCAN_NETLIST.
SCAN_DIR := build/scan$(OUTLINE_SUFFIX)
SCAN_FLOW_DIR ?= $(FLOW_OUT)
SCAN_DB ?= $(SCAN_FLOW_DIR)/5_place.odb
SCAN_NETLIST ?= $(SCAN_DIR)/placed.v
SCAN_CHAINS ?= $(SCAN_FLOW_DIR)/chains.txt
SCAN_SEED ?= 1
SCAN_POLARITY ?=

SCAN_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SCAN_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(SCAN_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

# The netlist and the bench files are made again on every run, because an input given on the command line
# can be older than what they were made from.
scan-refresh:

$(SCAN_DIR)/placed.v: scripts/scan_shift/write_netlist.tcl $(SCAN_DB) scan-refresh
	@mkdir -p $(@D)
	@SCAN_DB=$(abspath $(SCAN_DB)) SCAN_NETLIST=$(abspath $@) $(LAYPNR) -threads $(SIM_THREADS) -no_splash -exit \
	  -log $(SCAN_DIR)/write_netlist.log $< > /dev/null 2>&1 \
	  || { tail -5 $(SCAN_DIR)/write_netlist.log; echo "SCAN SHIFT FAIL: no netlist from $(SCAN_DB)"; exit 1; }

# Cell models come from the slow Liberty files' functions; the clock gates are written by the script.
$(SCAN_DIR)/cells.v: scripts/scan_shift/cell_models.tcl
	@mkdir -p $(@D)
	@SCAN_LIBS="$(SCAN_LIBS)" SCAN_MODELS=$@.part $(YOSYS) -q -l $(SCAN_DIR)/cells.log -c $< > /dev/null 2>&1 \
	  || { tail -5 $(SCAN_DIR)/cells.log; echo "SCAN SHIFT FAIL: no cell models"; exit 1; }
	@mv $@.part $@

$(SCAN_DIR)/chains.svh $(SCAN_DIR)/physical_cells.v &: scripts/scan_shift/bench.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) \
                                                       $(SCAN_DIR)/cells.v scan-refresh
	@tclsh $< $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/cells.v $(SCAN_DIR) $(SCAN_POLARITY) > /dev/null

scan-shift: $(SCAN_DIR)/chains.svh $(SCAN_DIR)/physical_cells.v tests/scan/scan_shift_tb.sv
	@$(SIM_RUN) --top scan_shift_tb -nospecify $(SIM_PART_DEFINES) -I $(SCAN_DIR) $(SCAN_DIR)/cells.v $(SCAN_DIR)/physical_cells.v \
	  $(SIM_MACRO_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv +seed=$(SCAN_SEED) > $(SCAN_DIR)/shift.log 2>&1; \
	status=$$?; \
	grep -h "^MISMATCH" $(SCAN_DIR)/shift.log | head -5; \
	grep -h "^SCAN SHIFT" $(SCAN_DIR)/shift.log || echo "SCAN SHIFT FAIL: no result (exit $$status), see $(SCAN_DIR)/shift.log"; \
	[ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/shift.log

# FOUR-STATE CHECK OF THE CONTROL OUTPUTS AFTER RESET
# XCHECK_RTL can name a copy of the design files.
XCHECK_DIR := build/xcheck$(NETLIST_SUFFIX)
XCHECK_SEED ?= 1
XCHECK_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@$(SIM_RUN) --top xcheck_tb --seed $(XCHECK_SEED) $(SIM_PART_DEFINES) $(SIM_CELL_MODELS) $(SIM_MACRO_MODELS) $(XCHECK_RTL) \
	  tests/xcheck/xcheck_tb.sv > $(XCHECK_DIR)/xcheck.log 2>&1; \
	status=$$?; \
	grep -h "^UNKNOWN\|^WRONG\|^TRAFFIC" $(XCHECK_DIR)/xcheck.log | head -5; \
	grep -h "^XCHECK" $(XCHECK_DIR)/xcheck.log || echo "XCHECK FAIL: no result (exit $$status), see $(XCHECK_DIR)/xcheck.log"; \
	[ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log

# CONTROL PORT UNIT BENCH
# Each engine count runs once from unknown registers and then from random start states of the control port.
# CTRL_RTL can name a copy of the design files.
CTRL_DIR ?= build/ctrl$(NETLIST_SUFFIX)
CTRL_KEY_ID_BITS := $(if $(filter k256,$(OUTLINE)),8,7)
CTRL_RTL ?= rtl/pzu_tie.sv rtl/pzu_reset_sync.sv rtl/pzu_axi_slave.sv rtl/pzu_regs.sv rtl/pzu_ctrl.sv
CTRL_RUNS := 2:1:unknown 3:4:unknown 2:1:random 2:2:random 2:3:random 3:4:random

.PHONY: ctrl-bench

ctrl-bench:
	@mkdir -p $(CTRL_DIR)
	@failed=""; \
	for run in $(CTRL_RUNS); do \
	  engines=$${run%%:*}; \
	  seed=$${run#*:}; \
	  seed=$${seed%%:*}; \
	  start=$${run##*:}; \
	  name=engines$${engines}_seed$${seed}_$$start; \
	  state=""; \
	  [ "$$start" = random ] && state="--two-state=random:$$seed --two-state-module pzu_ctrl"; \
	  $(SIM_RUN) --top pzu_ctrl_tb -GENGINES=$$engines -GKEY_ID_BITS=$(CTRL_KEY_ID_BITS) --seed $$seed $$state $(SIM_CELL_MODELS) $(CTRL_RTL) \
	    tests/ctrl/pzu_ctrl_tb.sv > $(CTRL_DIR)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -h "^FAIL at" $(CTRL_DIR)/$$name.log | head -3 | sed "s/^/$$name: /"; \
	  if [ $$status -eq 0 ] && grep -q "^PASS: [0-9]* checks" $(CTRL_DIR)/$$name.log; then continue; fi; \
	  result=$$(grep -o "FAIL: [0-9]* of [0-9]* checks\|FAIL: watchdog" $(CTRL_DIR)/$$name.log | head -1); \
	  failed="$$failed $$name ($${result:-no result, exit $$status})"; \
	done; \
	if [ -n "$$failed" ]; then echo "CTRL BENCH FAIL:$$failed, see $(CTRL_DIR)"; exit 1; fi; \
	echo "CTRL BENCH PASS"
