# The router (laypnr) writes the abstract LEF and one Liberty view a corner, each corner in a session of its
# own. OpenROAD extracts the parasitics: sign-off extracts with it, and the router's own extraction put the
# chain output kie_valid 15 ps (2.4%) later at SS on the same layout, so the views, the hand-off SPEF and
# the checks all rest on sign-off's parasitics. OpenSTA (sta) writes the hand-off SDC and runs the checks,
# as the chip's timer would read the views.

FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT ?= build/flow$(OUTLINE_SUFFIX)
LAYPNR ?= laypnr
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3

VIEWS_OUT ?= build/views$(OUTLINE_SUFFIX)
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
# Threads of each session, so make -jN runs N times as many.
VIEWS_THREADS ?= 1
VIEWS_ENV = OUTLINE=$(OUTLINE) FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(abspath $(FLOW_OUT)) VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
  FLOW_THREADS=$(VIEWS_THREADS) VIEWS_CORNERS="$(VIEWS_CORNERS)" FLOW_HOOKS=$(abspath tools/pnr_hooks)
VIEWS_CONSTRAINTS = $(wildcard constraints/*.sdc)
VIEWS_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(TOP)_$(corner).lib)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(TOP)_$(corner).spef)
# One SDC a speed grade and mode (GRADES and grade_name come from the Makefile).
view_sdc_name = $(if $(filter pzu,$(TOP)),$(call grade_name,$(1)),$(TOP))
views_sdcs = $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/$(call view_sdc_name,$(1))_$(mode).sdc)
VIEWS_SDCS = $(foreach grade,$(OUTLINE_GRADES),$(call views_sdcs,$(grade)))

# Limits of the arc check: the larger of the two, for every arc.
ARC_LIMIT_PS ?= 10
ARC_LIMIT_PCT ?= 3
# Inputs that must carry a setup and a hold arc in every view: the scan enable, which the functional mode
# holds at 0 and the views leave free.
ARC_REQUIRED ?= scan_en
ABUT_MIN_SLACK ?= 0

.PHONY: views arc-check abut-check sdc-check views-check views-force $(addprefix sdc-check-,$(GRADES)) \
        $(addprefix abut-check-,$(GRADES))

# ROUTED LAYOUT
# The views read the layout in FLOW_OUT and never start the layout flow, whose rules would otherwise rebuild
# it wherever a script is newer than its files. The record of the layout's files changes only with them.
VIEWS_LAYOUT = $(VIEWS_OUT)/layout.txt
VIEWS_LAYOUT_FILES = final.odb final.def final.v final.gds

$(VIEWS_LAYOUT): views-force
	@mkdir -p $(@D)
	@for file in $(VIEWS_LAYOUT_FILES); do \
	  test -s $(FLOW_OUT)/$$file || { echo "views: $(FLOW_OUT)/$$file is missing, route the layout first"; exit 1; }; \
	done
	@stat -c '%n %s %y' $(addprefix $(abspath $(FLOW_OUT))/,$(VIEWS_LAYOUT_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

views-force:

# PARASITICS
$(VIEWS_SPEFS) &: flow/views_parasitics.tcl flow/config.tcl $(VIEWS_LAYOUT)
	$(VIEWS_ENV) $(OPENROAD) -no_splash -exit -threads $(VIEWS_THREADS) -log $(VIEWS_OUT)/parasitics.log \
	  flow/views_parasitics.tcl > /dev/null

# ABSTRACT
$(VIEWS_OUT)/$(TOP).lef: flow/views_lef.tcl flow/config.tcl $(VIEWS_LAYOUT)
	$(VIEWS_ENV) $(LAYPNR) -threads $(VIEWS_THREADS) -no_splash -exit -log $(VIEWS_OUT)/lef.log \
	  flow/views_lef.tcl > /dev/null

# TIMING VIEWS
# One corner a session: with several corners loaded, every view gets the slow corner's clock-to-output.
# The views do not depend on the period, so both speed grades share them.
$(VIEWS_OUT)/$(TOP)_%.lib: flow/views_liberty.tcl tools/pnr_hooks/timer_options.tcl flow/config.tcl flow/grades.tcl $(VIEWS_LAYOUT) $(VIEWS_OUT)/$(TOP)_%.spef $(VIEWS_CONSTRAINTS)
	$(VIEWS_ENV) GRADE=$(GRADE) VIEWS_CORNER=$* $(LAYPNR) -threads $(VIEWS_THREADS) -no_splash -exit -log $(VIEWS_OUT)/liberty_$*.log \
	  flow/views_liberty.tcl > /dev/null
	grep -h "worst slack" $(VIEWS_OUT)/liberty_$*.log | sed 's/^/$* /'

# NETLIST AND LAYOUT
$(VIEWS_OUT)/$(TOP).v: $(VIEWS_LAYOUT)
	cp $(FLOW_OUT)/final.v $@

$(VIEWS_OUT)/$(TOP).gds: $(VIEWS_LAYOUT)
	cp $(FLOW_OUT)/final.gds $@

# CONSTRAINTS
# One file a speed grade and mode, written from the committed constraints as sign-off reads them. The rules
# of each grade come from one template.
define grade_sdc_rules
$(call views_sdcs,$(1)): $(VIEWS_OUT)/$(call view_sdc_name,$(1))_%.sdc: flow/views_sdc.tcl flow/config.tcl flow/grades.tcl \
                                                                   $(VIEWS_OUT)/$(TOP).v $(VIEWS_SPEFS) $(VIEWS_CONSTRAINTS)
	@mkdir -p $(VIEWS_OUT)/sdc
	$(VIEWS_ENV) GRADE=$(1) VIEWS_MODE=$$* $(STA) -no_splash -threads $(VIEWS_THREADS) -exit \
	  flow/views_sdc.tcl > $(VIEWS_OUT)/sdc/$(1)_$$*_write.log 2>&1 || { tail -5 $(VIEWS_OUT)/sdc/$(1)_$$*_write.log; exit 1; }

# SDC CHECK
# Each delivered file read alone against the delivered netlist and every corner's SPEF. Any warning after the
# kit's libraries fails, as do constraints other than those that the committed files give.
$(VIEWS_OUT)/sdc/$(1)_%.pass: scripts/sdc_check.tcl flow/config.tcl flow/grades.tcl $(VIEWS_OUT)/$(call view_sdc_name,$(1))_%.sdc \
                             $(VIEWS_OUT)/$(TOP).v $(VIEWS_SPEFS)
	@rm -f $$@
	$(VIEWS_ENV) GRADE=$(1) VIEWS_MODE=$$* $(STA) -no_splash -threads $(VIEWS_THREADS) -exit \
	  scripts/sdc_check.tcl > $(VIEWS_OUT)/sdc/$(1)_$$*_check.log 2>&1 || { tail -5 $(VIEWS_OUT)/sdc/$(1)_$$*_check.log; exit 1; }
	@warnings=$$$$(sed -n '/^sdc_check: libraries read/,$$$$p' $(VIEWS_OUT)/sdc/$(1)_$$*_check.log | grep -ci warning); \
	if [ $$$$warnings -ne 0 ]; then \
	  echo "sdc_check $(1) $$* FAIL: $$$$warnings warning lines after the libraries, in $(VIEWS_OUT)/sdc/$(1)_$$*_check.log"; \
	  sed -n '/^sdc_check: libraries read/,$$$$p' $(VIEWS_OUT)/sdc/$(1)_$$*_check.log | grep -i -m 5 warning; exit 1; \
	fi
	@grep -h "^sdc_check $(1) $$* PASS" $(VIEWS_OUT)/sdc/$(1)_$$*_check.log
	@touch $$@

sdc-check-$(1): $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/sdc/$(1)_$(mode).pass)
endef
$(foreach grade,$(OUTLINE_GRADES),$(eval $(call grade_sdc_rules,$(grade))))

views: $(VIEWS_OUT)/$(TOP).lef $(VIEWS_LIBS) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_OUT)/$(TOP).v $(VIEWS_OUT)/$(TOP).gds

sdc-check: $(addprefix sdc-check-,$(OUTLINE_GRADES))

# ARC CHECK
# Each corner's view against the netlist with its parasitics, at the same corner. The report keeps every arc,
# and the stamp stands only while the check passes.
# The tables are kept for a later comparison with other limits or another view.
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(foreach side,netlist model,$(VIEWS_OUT)/arcs/$(corner)_$(side).tsv))

$(VIEWS_OUT)/arcs/%_netlist.tsv: scripts/arc_check.tcl flow/config.tcl flow/grades.tcl $(VIEWS_OUT)/$(TOP).v $(VIEWS_OUT)/$(TOP)_%.spef $(VIEWS_CONSTRAINTS)
	@mkdir -p $(@D)
	$(VIEWS_ENV) GRADE=$(GRADE) ARC_CORNER=$* ARC_SIDE=netlist $(STA) -no_splash -threads $(VIEWS_THREADS) -exit \
	  scripts/arc_check.tcl > $(VIEWS_OUT)/arcs/$*_netlist.log 2>&1 || { tail -5 $(VIEWS_OUT)/arcs/$*_netlist.log; exit 1; }

$(VIEWS_OUT)/arcs/%_model.tsv: scripts/arc_check.tcl flow/config.tcl flow/grades.tcl $(VIEWS_OUT)/$(TOP).v $(VIEWS_OUT)/$(TOP)_%.lib $(VIEWS_CONSTRAINTS)
	@mkdir -p $(@D)
	$(VIEWS_ENV) GRADE=$(GRADE) ARC_CORNER=$* ARC_SIDE=model $(STA) -no_splash -threads $(VIEWS_THREADS) -exit \
	  scripts/arc_check.tcl > $(VIEWS_OUT)/arcs/$*_model.log 2>&1 || { tail -5 $(VIEWS_OUT)/arcs/$*_model.log; exit 1; }

$(VIEWS_OUT)/arcs_%.pass: scripts/arc_check.py $(VIEWS_OUT)/arcs/%_netlist.tsv $(VIEWS_OUT)/arcs/%_model.tsv
	@rm -f $@
	$(PYTHON) scripts/arc_check.py --corner $* --netlist $(VIEWS_OUT)/arcs/$*_netlist.tsv \
	  --model $(VIEWS_OUT)/arcs/$*_model.tsv --report $(VIEWS_OUT)/arcs_$*.rpt \
	  --limit-ps $(ARC_LIMIT_PS) --limit-pct $(ARC_LIMIT_PCT) --require $(ARC_REQUIRED)
	touch $@

arc-check: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/arcs_$(corner).pass)

# ABUTMENT CHECK
# Chain paths between two abutted instances: setup at SS and hold at FF, from the views and flat, at each
# speed grade. The stamps are named GRADE_SOURCE_CORNER.pass.
ABUT_RUNS := model_SS model_FF netlist_SS netlist_FF
abut_run = @mkdir -p $(@D); rm -f $@; \
  $(VIEWS_ENV) GRADE=$(1) ABUT_SOURCE=$(2) ABUT_CORNER=$* ABUT_MIN_SLACK=$(ABUT_MIN_SLACK) \
    $(STA) -no_splash -threads $(VIEWS_THREADS) -exit scripts/abut_check.tcl > $(VIEWS_OUT)/abut/$(1)_$(2)_$*.log 2>&1; \
  status=$$?; grep -h "^abut_check" $(VIEWS_OUT)/abut/$(1)_$(2)_$*.log; \
  if [ $$status -ne 0 ]; then tail -3 $(VIEWS_OUT)/abut/$(1)_$(2)_$*.log; exit 1; fi; touch $@

define grade_abut_rules
$(VIEWS_OUT)/abut/$(1)_model_%.pass: scripts/abut_check.tcl flow/config.tcl flow/grades.tcl $(VIEWS_OUT)/$(TOP).v \
                                     $(VIEWS_OUT)/$(TOP)_%.lib $(VIEWS_CONSTRAINTS)
	$$(call abut_run,$(1),model)

$(VIEWS_OUT)/abut/$(1)_netlist_%.pass: scripts/abut_check.tcl flow/config.tcl flow/grades.tcl $(VIEWS_OUT)/$(TOP).v \
                                       $(VIEWS_OUT)/$(TOP)_%.spef $(VIEWS_CONSTRAINTS)
	$$(call abut_run,$(1),netlist)

abut-check-$(1): $(foreach run,$(ABUT_RUNS),$(VIEWS_OUT)/abut/$(1)_$(run).pass)
endef
$(foreach grade,$(GRADES),$(eval $(call grade_abut_rules,$(grade))))

abut-check: $(addprefix abut-check-,$(OUTLINE_GRADES))

views-check: sdc-check arc-check abut-check

# CHECKS AGAIN ON BUILT VIEWS
# The model side of one corner's arc check, or one abutment run from the views at one speed grade (GRADE),
# again on the files already in VIEWS_OUT, without remaking anything. The release faults of the sign-off
# configurations damage a view and run these.
RECHECK_CORNER ?= SS
.PHONY: arc-recheck abut-recheck
arc-recheck:
	$(VIEWS_ENV) GRADE=$(GRADE) ARC_CORNER=$(RECHECK_CORNER) ARC_SIDE=model $(STA) -no_splash -threads $(VIEWS_THREADS) -exit \
	  scripts/arc_check.tcl > $(VIEWS_OUT)/arcs/$(RECHECK_CORNER)_model.log 2>&1 \
	  || { tail -5 $(VIEWS_OUT)/arcs/$(RECHECK_CORNER)_model.log; exit 1; }
	$(PYTHON) scripts/arc_check.py --corner $(RECHECK_CORNER) --netlist $(VIEWS_OUT)/arcs/$(RECHECK_CORNER)_netlist.tsv \
	  --model $(VIEWS_OUT)/arcs/$(RECHECK_CORNER)_model.tsv --report $(VIEWS_OUT)/arcs_$(RECHECK_CORNER).rpt \
	  --limit-ps $(ARC_LIMIT_PS) --limit-pct $(ARC_LIMIT_PCT) --require $(ARC_REQUIRED)

RECHECK_LOG = $(VIEWS_OUT)/abut/recheck_$(GRADE)_$(RECHECK_CORNER).log
abut-recheck:
	@mkdir -p $(VIEWS_OUT)/abut
	$(VIEWS_ENV) GRADE=$(GRADE) ABUT_SOURCE=model ABUT_CORNER=$(RECHECK_CORNER) ABUT_MIN_SLACK=$(ABUT_MIN_SLACK) \
	  $(STA) -no_splash -threads $(VIEWS_THREADS) -exit scripts/abut_check.tcl > $(RECHECK_LOG) 2>&1; \
	status=$$?; grep -h "^abut_check" $(RECHECK_LOG); \
	if [ $$status -ne 0 ]; then tail -3 $(RECHECK_LOG); exit 1; fi
