SCAN_NETLIST ?= $(FINAL)/6_final.v
ROUTED_ODB ?= $(FINAL)/6_final.odb
PARASITICS ?= build/signoff/$(DESIGN)/parasitics
SRAM_VIEWS ?= $(BUILD)/platform
HOLD_REPORT ?= doc/hold_buffers.rst
TESTS_BUILD := build/tests

.PHONY: scan-shift scan-shift-placed reset-x clock-trees hold-buffers hold-buffers-cases test-cases

scan-shift:
	python3 tests/scan_shift/scan_shift.py $(SCAN_NETLIST) --out $(TESTS_BUILD)/scan_shift

# the same on the placed design, which CI builds
scan-shift-placed:
	@mkdir -p $(TESTS_BUILD)/scan_shift_placed
	ODB=$(RESULTS)/3_3_place_gp.odb NETLIST=$(TESTS_BUILD)/scan_shift_placed/placed.v openroad -no_init -no_splash -exit \
	  tests/scan_shift/write_netlist.tcl > $(TESTS_BUILD)/scan_shift_placed/write_netlist.log
	python3 tests/scan_shift/scan_shift.py $(TESTS_BUILD)/scan_shift_placed/placed.v --out $(TESTS_BUILD)/scan_shift_placed

reset-x:
	python3 tests/reset_x/reset_x.py --out $(TESTS_BUILD)/reset_x

clock-trees:
	@mkdir -p $(TESTS_BUILD)
	ODB=$(ROUTED_ODB) SPEF_DIR=$(PARASITICS) openroad -no_init -no_splash -exit scripts/clock_trees.tcl \
	  | tee $(TESTS_BUILD)/clock_trees.log

# the generated report, named with RUN=NN and COMMIT=sha of the database
hold-buffers:
	python3 scripts/hold_buffers.py --odb $(ROUTED_ODB) --spef-dir $(PARASITICS) --sram-views $(SRAM_VIEWS) \
	  --sessions $(TESTS_BUILD)/hold_buffers --report $(HOLD_REPORT) $(if $(RUN),--run $(RUN)) \
	  $(if $(COMMIT),--commit $(COMMIT))

# The hold-buffer report from saved sessions, which needs no flow results: the good set passes,
# and a set with one faulty session must stop the script.
HOLD_CASES := $(TESTS_BUILD)/cases/hold_buffers
hold-buffers-cases:
	rm -rf $(HOLD_CASES) && mkdir -p $(HOLD_CASES)/missing_section $(HOLD_CASES)/unknown_class
	python3 scripts/hold_buffers.py --reuse --sessions tests/cases/hold_buffers --run 00 \
	  --report $(HOLD_CASES)/good.rst
	cp tests/cases/hold_buffers/*.tsv $(HOLD_CASES)/missing_section/
	cp tests/cases/hold_buffers_missing_section.tsv $(HOLD_CASES)/missing_section/func_ss_100C_1v60.tsv
	! python3 scripts/hold_buffers.py --reuse --sessions $(HOLD_CASES)/missing_section \
	  --report $(HOLD_CASES)/missing_section.rst | tee $(HOLD_CASES)/missing_section.txt
	grep -q "^HOLD BUFFERS ERROR .*func_ss_100C_1v60.tsv has no margins section" $(HOLD_CASES)/missing_section.txt
	cp tests/cases/hold_buffers/*.tsv $(HOLD_CASES)/unknown_class/
	cp tests/cases/hold_buffers_unknown_class.tsv $(HOLD_CASES)/unknown_class/func_ss_100C_1v60.tsv
	! python3 scripts/hold_buffers.py --reuse --sessions $(HOLD_CASES)/unknown_class \
	  --report $(HOLD_CASES)/unknown_class.rst | tee $(HOLD_CASES)/unknown_class.txt
	grep -q "^HOLD BUFFERS ERROR .*unknown cell class ENDCAP_PRE of sky130_fd_sc_hd__tap_1" \
	  $(HOLD_CASES)/unknown_class.txt
	test ! -e $(HOLD_CASES)/missing_section.rst && test ! -e $(HOLD_CASES)/unknown_class.rst

# each of the project's own checks on an input that it must reject
test-cases: hold-buffers-cases sdc-case
	@mkdir -p $(TESTS_BUILD)/cases
	python3 tests/cases/scan_shift_held_flop.py $(SCAN_NETLIST) $(TESTS_BUILD)/cases/held_flop.v
	! python3 tests/scan_shift/scan_shift.py $(TESTS_BUILD)/cases/held_flop.v --out $(TESTS_BUILD)/cases/scan_shift \
	  | tee $(TESTS_BUILD)/cases/scan_shift.txt
	grep -q "^SCAN FAIL chain 3:" $(TESTS_BUILD)/cases/scan_shift.txt
	rm -rf $(TESTS_BUILD)/cases/tree && mkdir -p $(TESTS_BUILD)/cases/tree/tb
	cp -r design.json rtl $(TESTS_BUILD)/cases/tree/
	cp -r tb/models $(TESTS_BUILD)/cases/tree/tb/
	patch -d $(TESTS_BUILD)/cases/tree -p1 < tests/cases/reset_x_unreset_valid.patch
	! python3 tests/reset_x/reset_x.py --root $(TESTS_BUILD)/cases/tree --out $(TESTS_BUILD)/cases/reset_x \
	  | tee $(TESTS_BUILD)/cases/reset_x.txt
	grep -q "^RESET_X FAIL" $(TESTS_BUILD)/cases/reset_x.txt
	! ODB=$(ROUTED_ODB) SPEF_DIR=$(TESTS_BUILD)/cases/no_parasitics openroad -no_init -no_splash -exit \
	  scripts/clock_trees.tcl | tee $(TESTS_BUILD)/cases/clock_trees.txt
	grep -q "^CLOCK TREES ERROR no .*spef" $(TESTS_BUILD)/cases/clock_trees.txt
	! python3 scripts/hold_buffers.py --odb $(ROUTED_ODB) --spef-dir $(TESTS_BUILD)/cases/no_parasitics \
	  --sram-views $(SRAM_VIEWS) --sessions $(TESTS_BUILD)/cases/hold_buffers_sessions \
	  --report $(TESTS_BUILD)/cases/hold_buffers.rst | tee $(TESTS_BUILD)/cases/hold_buffers.txt
	grep -q "^HOLD BUFFERS ERROR no parasitics" $(TESTS_BUILD)/cases/hold_buffers.txt
