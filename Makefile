SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := place

ROOT := $(CURDIR)
DESIGN := octant_concentrator
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
BUILD ?= build/flow
RESULTS := $(BUILD)/results/sky130hd/$(DESIGN)/base
LOGS := $(BUILD)/logs/sky130hd/$(DESIGN)/base
REPORTS := $(BUILD)/reports/sky130hd/$(DESIGN)/base
STAMPS := $(BUILD)/stamps
HANDOFF := build/handoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

# the same defaults as flow/config.mk; both can be set on the command line
VERILOG_FILES ?= $(sort $(wildcard $(ROOT)/rtl/*.sv))
SDC_FILE ?= $(ROOT)/constraints/func.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
  WORK_HOME=$(ROOT)/$(BUILD) FLOW_HOME=$(FLOW_HOME) NUM_CORES=6
OPENROAD = openroad -no_init -no_splash -exit -threads 6

.PHONY: synth floorplan gpl place cts route final eco views handoff views-case sdc-case signoff check-floorplan floorplan-case cell-report placed-timing flow-checks ci sram-views clean-flow
.PHONY: FORCE

# content stamps

# settings of one stage: the lines of flow/config.mk under its section label,
# and those ahead of the first label, which every stage reads
define settings
awk -v stage="$(1)" \
  'BEGIN { count = split("synthesis,floorplan,placement,clock tree,routing,finishing", names, ","); \
           for (i = 1; i <= count; i++) section[names[i]] = 1 } \
   /^# / && (substr($$0, 3) in section) { current = substr($$0, 3); next } \
   /^#/ || /^[ \t]*$$/ { next } \
   current == "" || current == stage { print }' flow/config.mk
endef

# A stage is redone when the content of its inputs changes. Each stamp holds a
# hash of its input files (name and content, not folder) and of its own section
# of flow/config.mk, and is rewritten only when that hash changes, so new dates
# and another checkout folder alone redo nothing.
define stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do printf '%s ' "$${file##*/}"; sha256sum < "$$file"; done; \
	  $(if $(2),$(call settings,$(2)),true); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

SRAM_SOURCES = $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8, \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(macro).lef)
FLOORPLAN_SCRIPTS = $(addprefix flow/scripts/,outline.tcl floorplan.tcl post_floorplan.tcl tapcell.tcl pdn.tcl post_pdn.tcl) \
  $(wildcard flow/scripts/scan_swap.tcl)
PLACE_SCRIPTS = $(addprefix flow/scripts/,post_global_place.tcl pre_detail_place.tcl tie_padding.tcl) \
  $(wildcard flow/scripts/scan_stitch.tcl)
CTS_SCRIPTS = $(addprefix flow/scripts/,tie_padding.tcl pre_cts.tcl post_cts.tcl port_buffers.tcl read_registers.tcl \
  repair_design_wire.tcl) \
  constraints/flow_scan.sdc constraints/flow_scan_ports.sdc \
  $(wildcard flow/scripts/clock_*.tcl flow/scripts/hold_*.tcl)
ROUTE_SCRIPTS = $(addprefix flow/scripts/,tie_padding.tcl pre_global_route.tcl post_global_route.tcl repair_design_wire.tcl)

$(STAMPS)/sram-views: FORCE
	$(call stamp,flow/platform/sram_views.py $(SRAM_SOURCES))
$(STAMPS)/synth: FORCE | $(BUILD)/platform/views.done
	$(call stamp,$(VERILOG_FILES) $(SDC_FILE) $(SRAM_VIEW_FILES),synthesis)
$(STAMPS)/floorplan: FORCE
	$(call stamp,$(FLOORPLAN_SCRIPTS),floorplan)
$(STAMPS)/place: FORCE
	$(call stamp,$(PLACE_SCRIPTS),placement)
$(STAMPS)/cts: FORCE
	$(call stamp,$(CTS_SCRIPTS) $(SDC_FILE),clock tree)
$(STAMPS)/route: FORCE
	$(call stamp,$(ROUTE_SCRIPTS),routing)
$(STAMPS)/final: FORCE
	$(call stamp,,finishing)

# Run-time SRAM views. The generator rewrites a view only when its content
# changes, and the synthesis stamp hashes the views themselves.
SRAM_VIEW_FILES = $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8, \
  $(BUILD)/platform/$(macro).lib $(BUILD)/platform/$(macro).lef)
sram-views: $(BUILD)/platform/views.done
$(BUILD)/platform/views.done: $(STAMPS)/sram-views
	python3 flow/platform/sram_views.py $(BUILD)/platform
	touch $@

# stages, each saved as its own database
synth: $(RESULTS)/1_synth.odb
$(RESULTS)/1_synth.odb: $(STAMPS)/synth
	$(foreach step,do-yosys-canonicalize do-yosys do-1_synth,$(ORFS) $(step) &&) true

floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(ORFS) do-floorplan

gpl: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(foreach step,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(ORFS) $(step) &&) true

place: $(RESULTS)/3_place.odb
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(foreach step,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(ORFS) $(step) &&) true

cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	$(ORFS) do-cts

# Detailed routing scales with threads and takes most of the run, so the
# routing stage runs at a thread count of its own (fixed, so that it repeats).
ROUTE_CORES := 14
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-route

final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final
	$(ORFS) do-finish && $(ORFS) do-gds

# ECO on the routed database, as a flow variant of its own, in three rounds. All repair setup by
# resizing only, on extracted wiring; the first also mends the late core_clk branches, splits clock
# leaves over the slew limit and gives lightly loaded logic gates with slack to spare their family's
# smallest master (area), and the second delays the early core_clk branches on the first round's
# routed wiring. Each round legalizes the new and resized cells alone and routes the block again on
# the kept guides.
# The flow's final report and GDS follow. The ECO variant's results are the final ones.
ECO := $(BUILD)/results/sky130hd/$(DESIGN)/eco
# the final database, which the hand-off views and the own scripts read
FINAL := $(ECO)
ECO_REPORTS := $(BUILD)/reports/sky130hd/$(DESIGN)/eco
ECO_SCRIPTS = flow/scripts/eco.tcl flow/scripts/eco_slew.tcl flow/scripts/eco_clock_tree.tcl flow/scripts/eco_downsize.tcl flow/scripts/tie_padding.tcl constraints/flow_scan.sdc constraints/flow_scan_ports.sdc $(SDC_FILE)
ECO_CORES := 14
eco_round = mkdir -p $(ECO_REPORTS)/round$(1) && \
  ECO_IN=$(2) ECO_OUT=$(3) ECO_SIZING_ONLY=1 ECO_SPLIT=$(4) ECO_TREE=$(4) ECO_DOWNSIZE=$(4) ECO_EARLY=$(5) ECO_REPORTS=$(ECO_REPORTS)/round$(1) \
  SRAM_VIEWS=$(BUILD)/platform FLOW_SDC=$(SDC_FILE) FLOW_SCAN_FREE=1 PROJECT_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) \
  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 \
  FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
  openroad -no_init -no_splash -exit -threads $(ECO_CORES) flow/scripts/eco.tcl > $(LOGS)/7_$(1)_eco.log 2>&1
$(STAMPS)/eco: FORCE
	$(call stamp,$(ECO_SCRIPTS),finishing)
$(STAMPS)/eco_early: FORCE
	$(call stamp,flow/scripts/eco_early_branches.tcl)
eco: $(ECO)/6_final.gds
# each round is a database of its own, so that a change to the second round's
# early-branch step starts from the first round's database
# the first round starts from the routed database; the base flow's own final report and GDS
# (make final) are not needed for it and take a quarter of an hour
$(ECO)/6_1_eco_first.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco
	@mkdir -p $(ECO) $(LOGS)
	$(call eco_round,1,$(RESULTS)/5_route.odb,$(ECO)/6_1_eco_first.odb,1,0)
$(ECO)/6_1_eco_second.odb: $(ECO)/6_1_eco_first.odb $(STAMPS)/eco_early
	$(call eco_round,2,$(ECO)/6_1_eco_first.odb,$(ECO)/6_1_eco_second.odb,0,1)
# a third round repairs what the second round's routing left (run 19: two slew faults at ss on
# a gate that the antenna diodes loaded), and keeps the database when nothing is left
$(ECO)/6_1_eco_third.odb: $(ECO)/6_1_eco_second.odb
	$(call eco_round,3,$(ECO)/6_1_eco_second.odb,$(ECO)/6_1_eco_third.odb,0,0)
# probe cells that the rounds' repair took as buffers go back to buf_8, and hold endpoints still
# under the margin get a delay cell (flow/scripts/eco_masters.tcl)
$(STAMPS)/eco_masters: FORCE
	$(call stamp,flow/scripts/eco_masters.tcl flow/scripts/eco_slew.tcl constraints/flow_scan.sdc constraints/flow_scan_ports.sdc $(SDC_FILE))
$(ECO)/6_1_fill.odb: $(ECO)/6_1_eco_third.odb $(STAMPS)/eco_masters
	mkdir -p $(ECO_REPORTS)/round4 && \
	  ECO_IN=$(ECO)/6_1_eco_third.odb ECO_OUT=$(ECO)/6_1_fill.odb ECO_REPORTS=$(ECO_REPORTS)/round4 \
	  SRAM_VIEWS=$(BUILD)/platform FLOW_SDC=$(SDC_FILE) FLOW_SCAN_FREE=1 PROJECT_ROOT=$(ROOT) FLOW_HOME=$(FLOW_HOME) \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 \
	  FILL_CELLS="sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8" \
	  openroad -no_init -no_splash -exit -threads $(ECO_CORES) flow/scripts/eco_masters.tcl > $(LOGS)/7_4_eco.log 2>&1
	cp $(RESULTS)/5_route.sdc $(ECO)/6_1_fill.sdc
$(ECO)/6_final.gds: $(ECO)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report && $(ORFS) FLOW_VARIANT=eco do-gds

# hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, both modes' constraints
# and the hold-buffer report, with a manifest of checksums
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SLOW_CORNER := ss_100C_1v60
TYPICAL_CORNER := tt_025C_1v80
FAST_CORNER := ff_n40C_1v95
MODES := func shift
# the run and database commit that the generated hold-buffer report names, so that an unchanged
# database rebuilds doc/hold_buffers.rst exactly
HOLD_RUN := 25
HOLD_COMMIT := e3dd604
# OpenRCX rules of the PDK: maximum RC at the slow corner, nominal at typical, minimum at the fast one
RCX_ss_100C_1v60 := max
RCX_tt_025C_1v80 := nom
RCX_ff_n40C_1v95 := min
rcx_rules = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(RCX_$(1)).calibre
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_SCRIPTS := flow/scripts/handoff.tcl flow/scripts/handoff_spef.tcl flow/scripts/resolve_sdc.tcl \
  scripts/check_liberty_views.py scripts/hold_buffers.py scripts/hold_buffers.tcl
handoff_liberty = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
  $(filter %.lib,$(SRAM_VIEW_FILES))

# The flow first, then the views. 'make handoff' writes the views from the final results as
# they stand and never starts the flow.
views: $(HANDOFF)/manifest.sha256
$(HANDOFF)/manifest.sha256: $(FINAL)/6_final.gds $(addprefix constraints/,$(addsuffix .sdc,$(MODES))) \
    $(HANDOFF_SCRIPTS)
	$(MAKE) --no-print-directory handoff

handoff:
	@for file in 6_final.odb 6_final.gds 6_final.v; do \
	  test -f $(FINAL)/$$file || { echo "handoff: no $(FINAL)/$$file"; exit 1; }; \
	done
	@for rules in $(foreach corner,$(CORNERS),$(call rcx_rules,$(corner))); do \
	  test -f $$rules || { echo "handoff: no $$rules"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(FINAL)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(FINAL)/6_final.v $(HANDOFF)/$(DESIGN).v

# parasitics, one extraction a corner, side by side
	pids=""; \
	$(foreach corner,$(CORNERS),\
	  ODB=$(FINAL)/6_final.odb RCX_RULES=$(call rcx_rules,$(corner)) CORNER=$(corner) \
	    SPEF=$(HANDOFF)/$(DESIGN)_$(corner).spef \
	    $(OPENROAD) flow/scripts/handoff_spef.tcl > $(HANDOFF_WORK)/spef_$(corner).log & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid; done

# hold-buffer report on those parasitics, which sign-off's rebuilt check compares with the committed one
	python3 scripts/hold_buffers.py --odb $(FINAL)/6_final.odb --spef-dir $(HANDOFF) --spef-name '$(DESIGN)_{corner}.spef' \
	  --sram-views $(BUILD)/platform --sessions $(HANDOFF_WORK)/hold_buffers --report $(HANDOFF)/hold_buffers.rst \
	  --run $(HOLD_RUN) --commit $(HOLD_COMMIT) | tee $(HANDOFF_WORK)/hold_buffers.txt

# constraints with the reference pins written in, every corner in one session, the modes side by side
	pids=""; \
	for mode in $(MODES); do \
	  ODB=$(FINAL)/6_final.odb CORNERS="$(CORNERS)" \
	    $(foreach corner,$(CORNERS),LIBERTY_$(corner)="$(call handoff_liberty,$(corner))" \
	    SPEF_$(corner)=$(HANDOFF)/$(DESIGN)_$(corner).spef) \
	    MODE_SDC=constraints/$$mode.sdc OUT=$(HANDOFF)/$(DESIGN)_$$mode.sdc \
	    $(OPENROAD) flow/scripts/resolve_sdc.tcl > $(HANDOFF_WORK)/sdc_$$mode.log & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done

# Liberty and LEF, one session a corner, the sessions side by side
	pids=""; \
	for corner in $(CORNERS); do \
	  lef=$$(test $$corner != $(TYPICAL_CORNER) || echo $(HANDOFF)/$(DESIGN).lef); \
	  ODB=$(FINAL)/6_final.odb SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef \
	    LIBERTY="$(call handoff_liberty,$$corner)" \
	    CORNER=$$corner SDC=$(HANDOFF)/$(DESIGN)_func.sdc MODEL_SDC=$(HANDOFF_WORK)/model_$$corner.sdc \
	    LIB=$(HANDOFF)/$(DESIGN)_$$corner.lib LEF=$$lef \
	    $(OPENROAD) flow/scripts/handoff.tcl > $(HANDOFF_WORK)/views_$$corner.log & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid; done
	python3 scripts/check_liberty_views.py --slow $(HANDOFF)/$(DESIGN)_$(SLOW_CORNER).lib \
	  --typical $(HANDOFF)/$(DESIGN)_$(TYPICAL_CORNER).lib --fast $(HANDOFF)/$(DESIGN)_$(FAST_CORNER).lib \
	  --show "l1_data[0]" | tee $(HANDOFF_WORK)/liberty_views.txt

# checksums of everything handed over
	cd $(HANDOFF) && { \
	  echo "# $(DESIGN) hand-off views; check with sha256sum -c manifest.sha256"; \
	  $(foreach corner,$(CORNERS),echo "# $(DESIGN)_$(corner).spef: OpenROAD extract_parasitics with $(patsubst $(PDK_ROOT)/%,%,$(call rcx_rules,$(corner)))";) \
	  echo "# SDC: port budgets against the register nearest each clock's mean arrival at $(CORNERS)"; \
	  sha256sum $$(ls | grep -vx -e manifest.sha256 -e manifest.sha256.new); \
	} > manifest.sha256.new
	mv $(HANDOFF)/manifest.sha256.new $(HANDOFF)/manifest.sha256

# the Liberty check must reject a fast view that carries the slow clock-to-output
views-case:
	@mkdir -p build/tests/cases
	! python3 scripts/check_liberty_views.py --slow tests/cases/views_slow_arcs/slow.lib \
	  --typical tests/cases/views_slow_arcs/typical.lib --fast tests/cases/views_slow_arcs/fast.lib \
	  | tee build/tests/cases/views_case.txt
	grep -q "^LIBERTY VIEWS FAIL l1_data\[0\] from core_clk cell_rise at .*: fast .* is not below slow" \
	  build/tests/cases/views_case.txt

# the constraints copy must stop on a flow switch that no rule rewrites; needs the final database and
# the hand-off SPEF of the slow corner
sdc-case:
	@mkdir -p build/tests/cases
	rm -f build/tests/cases/sdc_flow_switch.sdc
	! ODB=$(FINAL)/6_final.odb CORNERS=$(SLOW_CORNER) LIBERTY_$(SLOW_CORNER)="$(call handoff_liberty,$(SLOW_CORNER))" \
	  SPEF_$(SLOW_CORNER)=$(HANDOFF)/$(DESIGN)_$(SLOW_CORNER).spef MODE_SDC=tests/cases/sdc_flow_switch.sdc \
	  OUT=build/tests/cases/sdc_flow_switch.sdc $(OPENROAD) flow/scripts/resolve_sdc.tcl | tee build/tests/cases/sdc_case.txt
	grep -q "flow switch left in line [0-9]* of the hand-off copy of tests/cases/sdc_flow_switch.sdc: set tree_built" \
	  build/tests/cases/sdc_case.txt
	test ! -e build/tests/cases/sdc_flow_switch.sdc

# checks on the placed design
FLOORPLAN_ODB ?= $(RESULTS)/3_3_place_gp.odb
check-floorplan: $(FLOORPLAN_ODB)
	@mkdir -p $(REPORTS) $(LOGS)
	ODB=$(FLOORPLAN_ODB) REPORT=$(REPORTS)/floorplan.json \
	  $(OPENROAD) flow/scripts/floorplan_report.tcl > $(LOGS)/floorplan_report.log
	python3 scripts/check_floorplan.py $(REPORTS)/floorplan.json flow/config.mk

CHECK_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(BUILD)/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lib $(BUILD)/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lib
# slow-corner timing of a placed database
TIMING_ODB ?= $(RESULTS)/3_place.odb
placed-timing: $(TIMING_ODB)
	@mkdir -p $(REPORTS)
	ODB=$(TIMING_ODB) FLOW_SDC=$(SDC_FILE) CHECK_LIBS="$(CHECK_LIBS)" \
	  $(OPENROAD) flow/scripts/placed_timing.tcl | tee $(REPORTS)/placed_timing.txt

# cells of each unit
CELLS_ODB ?= $(RESULTS)/3_place.odb
cell-report: $(CELLS_ODB)
	@mkdir -p $(REPORTS)
	ODB=$(CELLS_ODB) $(OPENROAD) flow/scripts/cell_report.tcl | tee $(REPORTS)/cells.txt

# the floorplan check must reject a report with known faults
floorplan-case:
	@mkdir -p $(REPORTS)
	! python3 scripts/check_floorplan.py tests/cases/floorplan_bad.json flow/config.mk | tee $(REPORTS)/floorplan_case.txt
	grep -q "^FAIL keep-out routing blockage met2" $(REPORTS)/floorplan_case.txt
	grep -q "^FAIL north row" $(REPORTS)/floorplan_case.txt
	grep -q "^FAIL macro channels" $(REPORTS)/floorplan_case.txt
	grep -q "^FAIL scan chains" $(REPORTS)/floorplan_case.txt

flow-checks: $(RESULTS)/3_3_place_gp.odb
	@mkdir -p $(LOGS)
	ODB=$(RESULTS)/3_3_place_gp.odb FLOW_SDC=$(SDC_FILE) CHECK_LIBS="$(CHECK_LIBS)" \
	  $(OPENROAD) flow/scripts/flow_checks.tcl 2>&1 | tee $(LOGS)/flow_checks.log

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) reset-x
	$(MAKE) flow-checks
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan
	$(MAKE) scan-shift-placed
	$(MAKE) hold-buffers-cases
	$(MAKE) views-case

# the flow, the hand-off views (which the rebuilt check compares with views/), the whole sign-off
# run and the project's own scripts on the final database; SIGNOFF_ARGS="--record" also writes
# runs/signoff.csv
SIGNOFF_ARGS ?=
signoff: $(HANDOFF)/manifest.sha256
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) clock-trees || status=1; \
	$(MAKE) hold-buffers HOLD_REPORT=$(TESTS_BUILD)/hold_buffers.rst || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_ODB=$(FINAL)/6_final.odb || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

-include $(wildcard mk/*.mk)
