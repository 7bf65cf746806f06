# east datapath units: lint, unit test and stand-alone synthesis

DATAPATH_BUILD := build/datapath
DATAPATH_SEED ?= 1
DATAPATH_CROSSINGS ?= 3000

DATAPATH_RTL := \
  rtl/l1_summer.sv \
  rtl/track_sorter.sv \
  rtl/cluster_merger.sv \
  rtl/cluster_delay.sv \
  rtl/compare_exchange.sv \
  rtl/rank_below.sv \
  rtl/odd_even_merge.sv \
  rtl/bitonic_merge.sv \
  rtl/top_select.sv \
  rtl/clock_gate.sv \
  rtl/sram_256x32.sv

DATAPATH_MODELS := \
  tests/datapath/sky130_fd_sc_hd__sdlclkp_4.sv \
  tests/datapath/sky130_sram_1kbyte_1rw1r_32x256_8.sv

DATAPATH_MODULES := compare_exchange odd_even_merge bitonic_merge top_select l1_summer track_sorter cluster_delay cluster_merger
DATAPATH_UNITS := l1_summer track_sorter cluster_merger

DATAPATH_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
DATAPATH_SRAM_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: datapath-lint datapath-test datapath-cases datapath-synth

datapath-lint:
	mkdir -p $(DATAPATH_BUILD)
	for top in $(DATAPATH_MODULES); do \
	  verilator --lint-only -Wall --timing tests/datapath/lint.vlt --top-module $$top $(DATAPATH_RTL) $(DATAPATH_MODELS) || exit 1; \
	done

# Verilator run with random initial state, then a short four-state Icarus run
datapath-test: datapath-lint
	rm -f $(DATAPATH_BUILD)/verilator.log $(DATAPATH_BUILD)/icarus.log
	verilator --binary --timing -j 2 --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  --top-module datapath_tb -Mdir $(DATAPATH_BUILD)/verilator -o datapath_tb \
	  tests/datapath/datapath_tb.sv $(DATAPATH_RTL) $(DATAPATH_MODELS)
	$(DATAPATH_BUILD)/verilator/datapath_tb +verilator+rand+reset+2 +verilator+seed+$(DATAPATH_SEED) \
	  +seed=$(DATAPATH_SEED) +crossings=$(DATAPATH_CROSSINGS) > $(DATAPATH_BUILD)/verilator.log 2>&1 || true
	cat $(DATAPATH_BUILD)/verilator.log
	grep -q '^PASS datapath' $(DATAPATH_BUILD)/verilator.log
	iverilog -g2012 -o $(DATAPATH_BUILD)/datapath_tb.vvp -s datapath_tb \
	  tests/datapath/datapath_tb.sv $(DATAPATH_RTL) $(DATAPATH_MODELS)
	vvp -n $(DATAPATH_BUILD)/datapath_tb.vvp +seed=$(DATAPATH_SEED) +crossings=200 > $(DATAPATH_BUILD)/icarus.log 2>&1 || true
	cat $(DATAPATH_BUILD)/icarus.log
	grep -q '^PASS datapath' $(DATAPATH_BUILD)/icarus.log

# the bench must reject a track sorter whose tie order is reversed
datapath-cases:
	rm -rf $(DATAPATH_BUILD)/cases
	mkdir -p $(DATAPATH_BUILD)/cases
	cp -r rtl $(DATAPATH_BUILD)/cases/
	patch -d $(DATAPATH_BUILD)/cases -p1 < tests/cases/datapath_tie_order.patch
	iverilog -g2012 -o $(DATAPATH_BUILD)/cases/datapath_tb.vvp -s datapath_tb \
	  tests/datapath/datapath_tb.sv $(addprefix $(DATAPATH_BUILD)/cases/,$(DATAPATH_RTL)) $(DATAPATH_MODELS)
	vvp -n $(DATAPATH_BUILD)/cases/datapath_tb.vvp +crossings=200 > $(DATAPATH_BUILD)/cases/tie_order.log 2>&1 || true
	cat $(DATAPATH_BUILD)/cases/tie_order.log
	grep -q '^FAIL datapath' $(DATAPATH_BUILD)/cases/tie_order.log

# generic cells after synth, and sky130 cells after mapping at the slow corner
datapath-synth:
	test -f $(DATAPATH_LIBERTY)
	test -f $(DATAPATH_SRAM_LIBERTY)
	mkdir -p $(DATAPATH_BUILD)
	for top in $(DATAPATH_UNITS); do \
	  rm -f $(DATAPATH_BUILD)/$$top.generic.stat $(DATAPATH_BUILD)/$$top.mapped.stat; \
	  yosys -q -l $(DATAPATH_BUILD)/$$top.synth.log -p " \
	    read_liberty -lib $(DATAPATH_LIBERTY); \
	    read_liberty -lib $(DATAPATH_SRAM_LIBERTY); \
	    read_slang $(DATAPATH_RTL); \
	    synth -top $$top -flatten; \
	    tee -q -o $(DATAPATH_BUILD)/$$top.generic.stat stat; \
	    dfflibmap -liberty $(DATAPATH_LIBERTY); \
	    abc -liberty $(DATAPATH_LIBERTY) -dont_use *lpflow*; \
	    opt_clean; \
	    tee -q -o $(DATAPATH_BUILD)/$$top.mapped.stat stat -liberty $(DATAPATH_LIBERTY)" || exit 1; \
	  generic=$$(awk '$$2 == "cells" {print $$1}' $(DATAPATH_BUILD)/$$top.generic.stat); \
	  mapped=$$(awk '$$3 == "cells" {print $$1}' $(DATAPATH_BUILD)/$$top.mapped.stat); \
	  flops=$$(awk '/sky130_fd_sc_hd__df/ {n += $$1} END {print n + 0}' $(DATAPATH_BUILD)/$$top.mapped.stat); \
	  test -n "$$generic" -a -n "$$mapped" || exit 1; \
	  echo "$$top: $$generic generic cells, $$mapped sky130 cells, $$flops flops"; \
	done
