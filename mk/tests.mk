SCAN_NETLIST ?= $(RESULTS)/6_final.v
ROUTED_ODB ?= $(RESULTS)/6_final.odb
PARASITICS ?= build/signoff/$(DESIGN)/parasitics
TESTS_BUILD := build/tests

.PHONY: scan-shift scan-shift-placed reset-x clock-trees hold-buffers test-cases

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

hold-buffers:
	python3 scripts/hold_buffers.py --odb $(ROUTED_ODB) --spef-dir $(PARASITICS) --out $(TESTS_BUILD)/hold_buffers

# each of the project's own checks on an input that it must reject
test-cases:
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
	  --out $(TESTS_BUILD)/cases/hold_buffers | tee $(TESTS_BUILD)/cases/hold_buffers.txt
	grep -q "^HOLD BUFFERS ERROR no parasitics" $(TESTS_BUILD)/cases/hold_buffers.txt
