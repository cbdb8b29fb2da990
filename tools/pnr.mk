# Layout stages on laypnr, one database a stage; make restarts from the stage whose inputs changed.

FLOW_HOME ?= /opt/orfs/flow
FLOW_OUT ?= build/flow$(OUTLINE_SUFFIX)
FLOW_SYNTH ?= $(SYNTH_NETLIST)
FLOW_NETLIST ?= $(FLOW_OUT)/mapped.v
FLOW_SDC ?= constraints/pzu_flow.sdc
FLOW_THREADS ?= 4

FLOW_ROUTE_THREADS ?= 4

LAYPNR ?= laypnr
FLOW_ENV = OUTLINE=$(OUTLINE) FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(abspath $(FLOW_OUT)) FLOW_SYNTH=$(abspath $(FLOW_SYNTH)) \
  FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
  FLOW_SDC=$(abspath $(FLOW_SDC)) FLOW_HOOKS=$(abspath tools/pnr_hooks)
laypnr_run = $(FLOW_ENV) FLOW_THREADS=$(1) $(LAYPNR) -threads $(1) -no_splash -exit -log $(FLOW_OUT)/$(2).log
LAYPNR_RUN = $(call laypnr_run,$(FLOW_THREADS),$(basename $(notdir $@)))

# Every stage times gate inputs as the hook sets, so a change to it starts the layout again.
FLOW_SETTINGS = flow/config.tcl tools/pnr_hooks/timer_options.tcl
FLOW_CONSTRAINTS = $(FLOW_SDC) constraints/pzu_core.sdc constraints/pzu_boundary.sdc

# Flops read through an inverter on QN store the complement where the cell before D can take the inversion.
$(FLOW_OUT)/mapped.v $(FLOW_OUT)/polarity.txt &: flow/polarity.tcl $(FLOW_SETTINGS) $(FLOW_SYNTH)
	@mkdir -p $(FLOW_OUT)
	$(call laypnr_run,$(FLOW_THREADS),0_polarity) flow/polarity.tcl

$(FLOW_OUT)/1_floorplan.odb: flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/short_rows.tcl flow/scan_swap.tcl flow/spares.tcl \
                             $(FLOW_SETTINGS) $(FLOW_NETLIST)
	$(LAYPNR_RUN) flow/floorplan.tcl

$(FLOW_OUT)/2_pdn.odb: flow/pdn.tcl $(FLOW_OUT)/1_floorplan.odb
	$(LAYPNR_RUN) flow/pdn.tcl

$(FLOW_OUT)/3_global.odb: flow/global.tcl flow/regions.tcl $(FLOW_OUT)/2_pdn.odb $(FLOW_CONSTRAINTS)
	$(LAYPNR_RUN) flow/global.tcl

$(FLOW_OUT)/4_scan.odb $(FLOW_OUT)/chains.txt &: flow/scan_stitch.tcl $(FLOW_OUT)/3_global.odb
	$(LAYPNR_RUN) flow/scan_stitch.tcl

$(FLOW_OUT)/5_place.odb $(FLOW_OUT)/placed.def $(FLOW_OUT)/placed.v &: flow/place.tcl tools/pnr_hooks/post_place.tcl \
                                                                 tools/pnr_hooks/repair_options.tcl $(FLOW_OUT)/4_scan.odb
	$(LAYPNR_RUN) flow/place.tcl

# The tree stage also orders each chain by leaf clock driver (chains_final.txt, the listing of the routed design).
$(FLOW_OUT)/6_cts.odb $(FLOW_OUT)/cts.def $(FLOW_OUT)/chains_final.txt &: flow/cts.tcl flow/scan_order.tcl \
                                                                        $(FLOW_OUT)/5_place.odb $(FLOW_OUT)/chains.txt \
                                                                        $(FLOW_OUT)/polarity.txt
	$(LAYPNR_RUN) flow/cts.tcl

$(FLOW_OUT)/7_repair.odb: flow/repair.tcl flow/inverter_pairs.tcl flow/hold_strings.tcl tools/pnr_hooks/repair_options.tcl tools/pnr_hooks/hold_options.tcl \
                          $(FLOW_OUT)/6_cts.odb $(FLOW_CONSTRAINTS)
	$(LAYPNR_RUN) flow/repair.tcl

$(FLOW_OUT)/8_grt.odb: flow/global_route.tcl flow/inverter_pairs.tcl flow/hold_strings.tcl tools/pnr_hooks/repair_options.tcl $(FLOW_OUT)/7_repair.odb
	$(LAYPNR_RUN) flow/global_route.tcl

# Detailed routing may take more threads than the other stages (FLOW_ROUTE_THREADS).
$(FLOW_OUT)/9_route.odb $(FLOW_OUT)/9_route.def &: flow/route.tcl flow/reroute.tcl $(FLOW_OUT)/8_grt.odb
	$(call laypnr_run,$(FLOW_ROUTE_THREADS),9_route) flow/route.tcl

# Parasitics of a routed DEF from OpenROAD's extraction, which sign-off also uses. The router's own extraction
# read the worst setup path 19 ps slower at SS on the same layout, so the ECO round and the reports take these.
$(FLOW_OUT)/%.spef: flow/parasitics.tcl flow/config.tcl $(FLOW_OUT)/%.def
	OUTLINE=$(OUTLINE) FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(abspath $(FLOW_OUT)) FLOW_DEF=$(abspath $(FLOW_OUT))/$*.def \
	  FLOW_SPEF=$(abspath $@) openroad -no_splash -exit -threads $(FLOW_THREADS) \
	  -log $(FLOW_OUT)/parasitics_$*.log flow/parasitics.tcl > /dev/null

# ECO round on the routed database, timed from the extracted parasitics at SS and FF.
$(FLOW_OUT)/10_eco.odb: flow/eco.tcl flow/reroute.tcl tools/pnr_hooks/hold_options.tcl $(FLOW_OUT)/9_route.odb $(FLOW_OUT)/9_route.spef $(FLOW_CONSTRAINTS)
	$(call laypnr_run,$(FLOW_ROUTE_THREADS),10_eco) flow/eco.tcl

$(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.v &: flow/final.tcl $(FLOW_OUT)/10_eco.odb
	$(LAYPNR_RUN) flow/final.tcl

# METAL-ONLY ECO
# The edit (ECO_EDIT) on a routed database (ECO_START), in the ECO's own FLOW_OUT, where no other stage runs.
ECO_START ?= $(FLOW_OUT)/final.odb
ECO_EDIT ?=
.PHONY: flow-eco-metal
flow-eco-metal: flow/eco_metal.tcl $(ECO_START) $(ECO_EDIT)
	@mkdir -p $(FLOW_OUT)
	$(FLOW_ENV) ECO_START=$(abspath $(ECO_START)) ECO_EDIT=$(abspath $(ECO_EDIT)) \
	  $(call laypnr_run,$(FLOW_ROUTE_THREADS),eco_metal) flow/eco_metal.tcl

# Timing of the routed design with extracted parasitics, one speed grade, corner and mode a session
# (final_GRADE_MODE_CORNER.rpt). make flow writes every grade's reports. flow-report-GRADE writes one grade's
# from the layout as it stands, without starting the layout flow, and prints their worst slacks.
grade_reports = $(foreach mode,func shift,$(foreach corner,SS FF,$(FLOW_OUT)/final_$(1)_$(mode)_$(corner).rpt))
FLOW_REPORTS = $(foreach grade,$(OUTLINE_GRADES),$(call grade_reports,$(grade)))
FLOW_LAYOUT_FILES = $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.def $(FLOW_OUT)/final.spef
$(FLOW_OUT)/final_%.rpt: flow/report.tcl flow/grades.tcl $(FLOW_OUT)/final.odb $(FLOW_OUT)/final.spef $(wildcard constraints/pzu*.sdc)
	GRADE=$(word 1,$(subst _, ,$*)) FLOW_MODE=$(word 2,$(subst _, ,$*)) FLOW_CORNER=$(word 3,$(subst _, ,$*)) \
	  $(call laypnr_run,$(FLOW_THREADS),report_$*) flow/report.tcl

.PHONY: $(addprefix flow-report-,$(GRADES))
$(addprefix flow-report-,$(GRADES)): flow-report-%:
	@for file in $(FLOW_LAYOUT_FILES); do \
	  test -s $$file || { echo "flow report $*: $$file is missing, route the layout first"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(addprefix -o ,$(FLOW_LAYOUT_FILES)) $(call grade_reports,$*)
	@grep -h -A2 "^Timing" $(patsubst $(FLOW_OUT)/final_%.rpt,$(FLOW_OUT)/report_%.log,$(call grade_reports,$*))

# FLOW TIMER AGAINST OPENSTA
# Slack at every register data pin of the routed design, from the same DEF and SPEF, in the router's timer
# (with its hooks) and in OpenSTA, sign-off's timer: setup at SS and hold at FF, in the functional mode, at
# each speed grade (correlation/GRADE). The layout is read as it stands and never rebuilt here.
CORRELATION_OUT = $(FLOW_OUT)/correlation
.PHONY: timer-correlation $(addprefix timer-correlation-,$(GRADES))
timer-correlation: $(addprefix timer-correlation-,$(GRADES))

$(addprefix timer-correlation-,$(GRADES)): timer-correlation-%: scripts/endpoint_slacks.tcl scripts/compare_slacks.py flow/grades.tcl
	@for file in $(FLOW_OUT)/final.def $(FLOW_OUT)/final.spef; do \
	  test -s $$file || { echo "timer correlation $*: $$file is missing, route the layout first"; exit 1; }; \
	done
	@mkdir -p $(CORRELATION_OUT)/$*
	for corner in SS FF; do \
	  $(FLOW_ENV) GRADE=$* SLACK_CORNER=$$corner SLACK_OUT=$(abspath $(CORRELATION_OUT))/$*/flow_$$corner.tsv $(LAYPNR) \
	    -threads $(FLOW_THREADS) -no_splash -exit -log $(CORRELATION_OUT)/$*/flow_$$corner.log scripts/endpoint_slacks.tcl \
	    > /dev/null || exit 1; \
	  OUTLINE=$(OUTLINE) FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(abspath $(FLOW_OUT)) GRADE=$* SLACK_CORNER=$$corner \
	    SLACK_OUT=$(abspath $(CORRELATION_OUT))/$*/sta_$$corner.tsv openroad -no_splash -exit -threads $(FLOW_THREADS) \
	    -log $(CORRELATION_OUT)/$*/sta_$$corner.log scripts/endpoint_slacks.tcl > /dev/null || exit 1; \
	done
	python3 scripts/compare_slacks.py --flow $(CORRELATION_OUT)/$*/flow_SS.tsv --sta $(CORRELATION_OUT)/$*/sta_SS.tsv \
	  --label "$* setup SS" > $(CORRELATION_OUT)/$*/correlation.rpt
	python3 scripts/compare_slacks.py --flow $(CORRELATION_OUT)/$*/flow_FF.tsv --sta $(CORRELATION_OUT)/$*/sta_FF.tsv \
	  --label "$* hold FF" >> $(CORRELATION_OUT)/$*/correlation.rpt
	cat $(CORRELATION_OUT)/$*/correlation.rpt

# The picture comes from OpenROAD, which reads DEF but not this tool's databases.
$(FLOW_OUT)/placed.png: flow/picture.tcl $(FLOW_OUT)/placed.def
	QT_QPA_PLATFORM=offscreen OUTLINE=$(OUTLINE) FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(abspath $(FLOW_OUT)) \
	  openroad -no_splash -exit flow/picture.tcl

$(FLOW_OUT)/final.png: flow/picture.tcl $(FLOW_OUT)/final.def
	QT_QPA_PLATFORM=offscreen OUTLINE=$(OUTLINE) FLOW_HOME=$(FLOW_HOME) FLOW_OUT=$(abspath $(FLOW_OUT)) \
	  FLOW_DEF=final.def FLOW_IMAGE=final.png openroad -no_splash -exit flow/picture.tcl

# GDS merge in KLayout, from the DEF's folder, with the kit's cell layouts; the SRAMs have none.
ASAP7 = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(ASAP7)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(FLOW_OUT)/final.gds: flow/merge_gds.py $(FLOW_OUT)/final.def
	klayout -zz -r flow/merge_gds.py -rd def_file=$(abspath $(FLOW_OUT))/final.def -rd gds_file=$(abspath $@) \
	  -rd tech_file=$(ASAP7)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" -rd allow_empty='fakeram7_.*'

# Clock insertion and skew on the routed design, at each corner and mode (OpenROAD, from the DEF and its SPEF).
# Limits can be given as CLOCK_MAX_INSERTION and CLOCK_MAX_SKEW (ps). The tree's delays do not depend on the
# period, so the check reads the constraints of one speed grade (GRADE, the layout's by default).
CLOCK_CORNERS = SS TT FF
CLOCK_LIMITS = $(if $(CLOCK_MAX_INSERTION),CLOCK_MAX_INSERTION=$(CLOCK_MAX_INSERTION)) $(if $(CLOCK_MAX_SKEW),CLOCK_MAX_SKEW=$(CLOCK_MAX_SKEW))
$(FLOW_OUT)/clocks.rpt: scripts/clock_check.tcl flow/grades.tcl $(FLOW_OUT)/final.def $(FLOW_OUT)/final.spef \
                        $(wildcard constraints/pzu*.sdc)
	@rm -f $@.part; failed=0; \
	for mode in func shift; do for corner in $(CLOCK_CORNERS); do \
	  $(FLOW_ENV) $(CLOCK_LIMITS) GRADE=$(GRADE) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner openroad -no_splash -exit -threads $(FLOW_THREADS) \
	    -log $(FLOW_OUT)/clocks_$${mode}_$$corner.log scripts/clock_check.tcl > /dev/null || failed=1; \
	  grep -h "^clock" $(FLOW_OUT)/clocks_$${mode}_$$corner.log | tee -a $@.part; \
	done; done; \
	if [ $$failed -ne 0 ]; then echo "clock check FAIL"; exit 1; fi; mv $@.part $@

.PHONY: flow-floorplan flow-pdn flow-place flow-picture flow-check flow-cts flow-repair flow-groute flow-route \
        flow-final flow-gds flow-report flow-clocks flow-eco flow
flow-floorplan: $(FLOW_OUT)/1_floorplan.odb
flow-pdn: $(FLOW_OUT)/2_pdn.odb
flow-place: $(FLOW_OUT)/5_place.odb
flow-picture: $(FLOW_OUT)/placed.png
flow-cts: $(FLOW_OUT)/6_cts.odb
flow-repair: $(FLOW_OUT)/7_repair.odb
flow-groute: $(FLOW_OUT)/8_grt.odb
flow-route: $(FLOW_OUT)/9_route.odb
flow-final: $(FLOW_OUT)/final.odb
flow-gds: $(FLOW_OUT)/final.gds
flow-report: $(FLOW_REPORTS)
flow-clocks: $(FLOW_OUT)/clocks.rpt
flow-eco: $(FLOW_OUT)/10_eco.odb
flow: flow-gds flow-report flow-clocks $(FLOW_OUT)/final.png

flow-check: $(FLOW_OUT)/placed.def $(FLOW_OUT)/chains.txt
	python3 scripts/check_floorplan.py --def $(FLOW_OUT)/placed.def --netlist $(FLOW_NETLIST) \
	  --chains $(FLOW_OUT)/chains.txt --settings flow/config.tcl
	python3 scripts/slvt_share.py --def $(FLOW_OUT)/placed.def

# WORST PATHS BY GROUP ON A LAYOUT STAGE
# The worst path to every end under PATHS_SLACK_MAX ps in a stage's database (PATHS_STAGE: 5_place on the
# placement's wires, 8_grt on the global routes), setup at SS under the 1.25 GHz constraints, grouped by unit
# and path kind (paths_STAGE.txt).
PATHS_STAGE ?= 8_grt
PATHS_SLACK_MAX ?= 30
.PHONY: flow-paths
flow-paths: scripts/grade_paths.tcl scripts/grade_paths.py $(FLOW_OUT)/$(PATHS_STAGE).odb
	$(FLOW_ENV) PATHS_DB=$(abspath $(FLOW_OUT))/$(PATHS_STAGE).odb PATHS_SLACK_MAX=$(PATHS_SLACK_MAX) \
	  PATHS_OUT=$(abspath $(FLOW_OUT))/paths_$(PATHS_STAGE).rpt $(LAYPNR) -threads $(FLOW_THREADS) -no_splash -exit \
	  -log $(FLOW_OUT)/paths_$(PATHS_STAGE).log scripts/grade_paths.tcl > /dev/null
	$(PYTHON) scripts/grade_paths.py $(FLOW_OUT)/paths_$(PATHS_STAGE).rpt --label "$(OUTLINE) $(PATHS_STAGE)" \
	  | tee $(FLOW_OUT)/paths_$(PATHS_STAGE).txt
