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

.PHONY: synth floorplan gpl place cts route final views signoff check-floorplan floorplan-case cell-report placed-timing flow-checks ci sram-views clean-flow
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
CTS_SCRIPTS = $(addprefix flow/scripts/,tie_padding.tcl pre_cts.tcl post_cts.tcl) \
  $(wildcard flow/scripts/clock_*.tcl flow/scripts/hold_*.tcl)
ROUTE_SCRIPTS = $(addprefix flow/scripts/,tie_padding.tcl pre_global_route.tcl post_global_route.tcl)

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

route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route
	$(ORFS) do-route

final: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final
	$(ORFS) do-finish && $(ORFS) do-gds

# hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, constraints
CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
views: $(HANDOFF)/views.done
$(HANDOFF)/views.done: $(RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $(RESULTS)/6_final.gds $(HANDOFF)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/$(DESIGN).v
	cp constraints/*.sdc $(HANDOFF)/
	for corner in $(CORNERS); do \
	  HANDOFF=$(HANDOFF) CORNER=$$corner RESULTS=$(RESULTS) SRAM_VIEWS=$(BUILD)/platform FLOW_SDC=$(SDC_FILE) \
	    $(OPENROAD) flow/scripts/handoff.tcl > $(HANDOFF)/handoff_$$corner.log; \
	done
	touch $@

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

# the whole flow, the command's full run and the project's own scripts on the final database
signoff: $(RESULTS)/6_final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/$(DESIGN) || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-x || status=1; \
	$(MAKE) clock-trees || status=1; \
	$(MAKE) hold-buffers || status=1; \
	$(MAKE) check-floorplan FLOORPLAN_ODB=$(RESULTS)/6_final.odb || status=1; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

-include $(wildcard mk/*.mk)
