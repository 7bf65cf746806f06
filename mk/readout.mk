# history, readout and config units: lint, unit simulations and synthesis

READOUT_BUILD := build/readout
READOUT_JOBS := 2
READOUT_SEED ?= 1

READOUT_HISTORY_RTL := rtl/sram_512x32.sv rtl/accept_queue.sv rtl/copy_engine.sv rtl/history.sv
READOUT_CONFIG_RTL := rtl/command_parser.sv rtl/status_writer.sv rtl/config_unit.sv
READOUT_READOUT_RTL := rtl/sram_512x32.sv rtl/sync_bits.sv rtl/readout_writer.sv rtl/readout_reader.sv rtl/readout.sv
READOUT_ALL_RTL := $(sort $(READOUT_HISTORY_RTL) $(READOUT_CONFIG_RTL) $(READOUT_READOUT_RTL))

READOUT_KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
READOUT_KIT_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
READOUT_KIT_SRAM_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# run-time copy of the kit's SRAM model: quiet, memory declared before use
# (Icarus needs it), and a read and a write of one address in one cycle
# stop the simulation instead of printing a warning
READOUT_SRAM_MODEL := $(READOUT_BUILD)/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

$(READOUT_SRAM_MODEL): $(READOUT_KIT_SRAM)
	mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
	    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	    -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
	    -e 's/\$$display(\$$time," WARNING: Writing and reading addr0=%b and addr1=%b simultaneously!",addr0,addr1);/$$fatal(1, "read and write of one address in one cycle, addr0=%b addr1=%b", addr0, addr1);/' \
	    $< > $@.tmp
	grep -q 'parameter VERBOSE = 0' $@.tmp
	grep -q 'fatal(1, "read and write of one address' $@.tmp
	test $$(grep -c 'mem \[0:RAM_DEPTH-1\]' $@.tmp) -eq 1
	mv $@.tmp $@

# lint
.PHONY: readout-lint
readout-lint: $(READOUT_SRAM_MODEL)
	verilator --lint-only -Wall --timing tests/readout/lint.vlt --top-module history $(READOUT_ALL_RTL) $(READOUT_SRAM_MODEL)
	verilator --lint-only -Wall --timing tests/readout/lint.vlt --top-module readout $(READOUT_ALL_RTL) $(READOUT_SRAM_MODEL)
	verilator --lint-only -Wall --timing tests/readout/lint.vlt --top-module config_unit $(READOUT_ALL_RTL) $(READOUT_SRAM_MODEL)

# unit simulations
READOUT_TESTS := command_parser_tb copy_engine_tb flush_tb subsystem_tb
READOUT_VERILATOR := verilator --binary --timing -j $(READOUT_JOBS) --timescale 1ns/1ps \
	--x-assign unique --x-initial unique -Wno-fatal

.SECONDARY: $(addprefix $(READOUT_BUILD)/,$(addsuffix /simulation,$(READOUT_TESTS)))

$(READOUT_BUILD)/%/simulation: tests/readout/%.sv $(READOUT_ALL_RTL) $(READOUT_SRAM_MODEL)
	rm -rf $(@D)
	$(READOUT_VERILATOR) --Mdir $(@D) -o simulation --top-module $* $< $(READOUT_ALL_RTL) $(READOUT_SRAM_MODEL) \
	  > $(@D).build.log 2>&1 || (tail -40 $(@D).build.log; exit 1)

$(READOUT_BUILD)/%.log: $(READOUT_BUILD)/%/simulation
	$< +seed=$(READOUT_SEED) +verilator+rand+reset+2 +verilator+seed+$(READOUT_SEED) > $@.tmp 2>&1 \
	  || (tail -30 $@.tmp; exit 1)
	grep -q "PASSED" $@.tmp || (tail -30 $@.tmp; exit 1)
	mv $@.tmp $@
	grep -E "PASSED|_tb:" $@

# four-state run: no control output is unknown after the resets
$(READOUT_BUILD)/xcheck.log: tests/readout/subsystem_tb.sv $(READOUT_ALL_RTL) $(READOUT_SRAM_MODEL)
	mkdir -p $(@D)
	iverilog -g2012 -o $(READOUT_BUILD)/xcheck.vvp -s subsystem_tb tests/readout/subsystem_tb.sv \
	  $(READOUT_ALL_RTL) $(READOUT_SRAM_MODEL)
	vvp -n $(READOUT_BUILD)/xcheck.vvp +seed=$(READOUT_SEED) +xcheck > $@.tmp 2>&1 || (tail -30 $@.tmp; exit 1)
	grep -q "PASSED" $@.tmp || (tail -30 $@.tmp; exit 1)
	mv $@.tmp $@
	grep -E "PASSED|_tb:" $@

.PHONY: readout-test
readout-test: $(addprefix $(READOUT_BUILD)/,$(addsuffix .log,$(READOUT_TESTS))) $(READOUT_BUILD)/xcheck.log

# synthesis of each unit alone, macros as black boxes
READOUT_UNITS := history readout config_unit

.PHONY: readout-synth
readout-synth: $(addprefix $(READOUT_BUILD)/synth_,$(addsuffix .log,$(READOUT_UNITS)))

$(READOUT_BUILD)/synth_%.log: $(READOUT_ALL_RTL)
	mkdir -p $(@D)
	yosys -q -l $@.tmp -p "read_liberty -lib $(READOUT_KIT_LIBERTY); read_liberty -lib $(READOUT_KIT_SRAM_LIBERTY); \
	  read_slang $(READOUT_ALL_RTL); hierarchy -top $*; synth -top $* -flatten; \
	  dfflibmap -liberty $(READOUT_KIT_LIBERTY); abc -liberty $(READOUT_KIT_LIBERTY); opt_clean; \
	  tee -o $(READOUT_BUILD)/synth_$*.stat stat -liberty $(READOUT_KIT_LIBERTY)"
	grep -q "Chip area" $(READOUT_BUILD)/synth_$*.stat
	mv $@.tmp $@
	grep -E "cells$$|Chip area" $(READOUT_BUILD)/synth_$*.stat | head -3

.PHONY: readout-clean
readout-clean:
	rm -rf $(READOUT_BUILD)
