ECO1_BUILD := build/eco1
ECO1_SOURCE := $(ECO1_BUILD)/src
ECO1_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO1_CONFIG := signoff/$(DESIGN)_eco1.toml

.PHONY: eco1-source

# The released sources stay as they are. The ECO's RTL, model and bench are a copy with the
# patches in eco/ applied, and its design.json names the copy.
eco1-source: $(ECO1_SOURCE)/design.json
$(ECO1_BUILD)/stamps/source: FORCE
	$(call stamp,design.json $(ECO1_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.v model/*.py) $(shell find tests/cases -type f | sort))
$(ECO1_SOURCE)/design.json: $(ECO1_BUILD)/stamps/source
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl tb model design.json $(ECO1_SOURCE)/
	cp -r tests/cases $(ECO1_SOURCE)/tests/
	for file in $(ECO1_PATCHES); do patch -s -d $(ECO1_SOURCE) -p1 < $$file; done
	python3 -c 'import json, sys; \
	  path = sys.argv[1]; prefix = sys.argv[2] + "/"; design = json.load(open(path)); \
	  design["files"] = [prefix + name for name in design["files"]]; \
	  design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	  design["model"] = prefix + design["model"]; \
	  json.dump(design, open(path, "w"), indent=2)' $(ECO1_SOURCE)/design.json $(ECO1_SOURCE)

# synthesis of the patched RTL, as the flow does it, in a work folder of its own
ECO1_FLOW := $(ECO1_BUILD)/flow
ECO1_SYNTH := $(ECO1_FLOW)/results/sky130hd/$(DESIGN)/base/1_2_yosys.v
ECO1_RTL = $(sort $(wildcard $(ROOT)/$(ECO1_SOURCE)/rtl/*.sv))

.PHONY: eco1-synth
eco1-synth: $(ECO1_SYNTH)
$(ECO1_BUILD)/stamps/synth: FORCE $(ECO1_SOURCE)/design.json
	$(call stamp,$(wildcard $(ECO1_SOURCE)/rtl/*.sv) $(SDC_FILE),synthesis)
$(ECO1_FLOW)/platform/views.done: $(STAMPS)/sram-views
	python3 flow/platform/sram_views.py $(ECO1_FLOW)/platform
	touch $@
$(ECO1_SYNTH): $(ECO1_BUILD)/stamps/synth | $(ECO1_FLOW)/platform/views.done
	$(foreach step,do-yosys-canonicalize do-yosys,$(ORFS) WORK_HOME=$(ROOT)/$(ECO1_FLOW) \
	  VERILOG_FILES="$(ECO1_RTL)" $(step) &&) true

# The ECO's registers, by their names in the resynthesized netlist: the new capture of history full
# and the status word bit that now reads it
ECO1_REGISTERS := u_config/u_status/word3_history_full$$_DFFE_PP_ u_config/u_status/status_word\[30\]$$_SDFFE_PP1P_
ECO1_CONE := $(ECO1_BUILD)/cone.tcl
$(ECO1_CONE): $(ECO1_SYNTH) flow/scripts/eco_cone.tcl
	NETLIST=$(ECO1_SYNTH) SRAM_VIEWS=$(ECO1_FLOW)/platform FLOW_HOME=$(FLOW_HOME) DESIGN_NAME=$(DESIGN) \
	  ECO_REGISTERS='$(ECO1_REGISTERS)' CONE=$@.new \
	  $(OPENROAD) flow/scripts/eco_cone.tcl > $(ECO1_BUILD)/cone.log 2>&1
	mv $@.new $@

# The ECO's database, a flow variant of its own that starts from release 1.2's final one. The new
# flop hangs from the clock leaf of status_word[30] and joins that flop's chain just ahead of
# ECO1_SCAN_NEXT. Only the changed nets are routed, and every other wire is held.
ECO1_LOGS := $(BUILD)/logs/sky130hd/$(DESIGN)/eco1
ECO1_REPORTS := $(BUILD)/reports/sky130hd/$(DESIGN)/eco1
ECO1_CLOCK_REFERENCE := u_config/u_status/status_word\[30\]$$_SDFFE_PP1P_
ECO1_SCAN_NEXT := u_config/u_status/status_word\[31\]$$_SDFFE_PP0P_
FILL_CELLS := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

.PHONY: eco1
eco1: $(ECO1)/6_final.gds
$(ECO1_BUILD)/stamps/eco1: FORCE
	$(call stamp,flow/scripts/eco_functional.tcl flow/scripts/eco_route_held.tcl flow/scripts/tie_padding.tcl)
$(ECO1)/6_1_functional.odb: $(ECO)/6_final.gds $(ECO1_CONE) $(ECO1_BUILD)/stamps/eco1
	@mkdir -p $(ECO1) $(ECO1_LOGS) $(ECO1_REPORTS)
	ECO_IN=$(ECO)/6_final.odb ECO_OUT=$@ CONE=$(ECO1_CONE) ECO_NETS=$(ECO1_REPORTS)/nets.txt \
	  ECO_REPORTS=$(ECO1_REPORTS) ECO_CLOCK_REFERENCE='$(ECO1_CLOCK_REFERENCE)' ECO_SCAN_NEXT='$(ECO1_SCAN_NEXT)' \
	  FILL_CELLS="$(FILL_CELLS)" PROJECT_ROOT=$(ROOT) \
	  $(OPENROAD) flow/scripts/eco_functional.tcl > $(ECO1_LOGS)/7_1_functional.log 2>&1
$(ECO1)/6_1_fill.odb: $(ECO1)/6_1_functional.odb
	ECO_IN=$< ECO_OUT=$@ ECO_NETS=$(ECO1_REPORTS)/nets.txt ECO_REPORTS=$(ECO1_REPORTS) \
	  MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 ECO_THREADS=$(ECO_CORES) \
	  openroad -no_init -no_splash -exit -threads $(ECO_CORES) flow/scripts/eco_route_held.tcl \
	  > $(ECO1_LOGS)/7_2_route_held.log 2>&1
	cp $(ECO)/6_1_fill.sdc $(ECO1)/6_1_fill.sdc
$(ECO1)/6_final.gds: $(ECO1)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco1 do-6_report && $(ORFS) FLOW_VARIANT=eco1 do-gds

# the four-state reset simulation of the patched RTL
.PHONY: reset-x-eco1
reset-x-eco1: $(ECO1_SOURCE)/design.json
	python3 tests/reset_x/reset_x.py --root . --design $(ECO1_SOURCE)/design.json --out $(TESTS_BUILD)/reset_x_eco1
