LINK_BUILD := build/link
LINK_RTL := rtl/link_front_end.sv rtl/link_writer.sv rtl/framing_voter.sv rtl/sync_bits.sv
LINK_DEPTHS := 6 8 12
LINK_BENCHES := link_tb framing_tb

.PHONY: link-test link-case link-lint link-synth

# verilator lint, then each bench at each depth in verilator and in icarus (four-state)
link-test: link-lint
	@mkdir -p $(LINK_BUILD)
	@passed=0; failed=0; \
	for bench in $(LINK_BENCHES); do \
	  for depth in $(LINK_DEPTHS); do \
	    run=$(LINK_BUILD)/$${bench}_$$depth; \
	    mkdir -p $$run; \
	    if verilator --binary --timing -Wno-fatal -j 2 -GDEPTH=$$depth --top-module $$bench -Mdir $$run/obj \
	         tests/link/$$bench.sv $(LINK_RTL) > $$run/build.log 2>&1 \
	       && $$run/obj/V$$bench > $$run/verilator.log 2>&1 \
	       && grep -q "^PASS $$bench DEPTH=$$depth" $$run/verilator.log; then \
	      passed=$$((passed + 1)); echo "PASS verilator $$bench DEPTH=$$depth"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL verilator $$bench DEPTH=$$depth (see $$run)"; \
	    fi; \
	    if iverilog -g2012 -P$$bench.DEPTH=$$depth -s $$bench -o $$run/icarus.vvp \
	         tests/link/$$bench.sv $(LINK_RTL) > $$run/icarus_build.log 2>&1 \
	       && vvp -n $$run/icarus.vvp > $$run/icarus.log 2>&1 \
	       && grep -q "^PASS $$bench DEPTH=$$depth" $$run/icarus.log; then \
	      passed=$$((passed + 1)); echo "PASS icarus $$bench DEPTH=$$depth"; \
	    else \
	      failed=$$((failed + 1)); echo "FAIL icarus $$bench DEPTH=$$depth (see $$run)"; \
	    fi; \
	  done; \
	done; \
	echo "link-test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

# one group of framing cases alone, e.g. make link-case CASE=held_tag (spread_a, spread_b, held_tag, given_up,
# rearm_timeout, rearm_lost_marker, reset_learning, link_reset_vote), and LINK_DEPTHS=12 for spread_b, which is given
# for that depth only
link-case:
	@test -n "$(CASE)" || { echo "link-case: set CASE"; exit 1; }
	@mkdir -p $(LINK_BUILD)
	@passed=0; failed=0; \
	for depth in $(LINK_DEPTHS); do \
	  run=$(LINK_BUILD)/framing_tb_$$depth; \
	  mkdir -p $$run; \
	  if verilator --binary --timing -Wno-fatal -j 2 -GDEPTH=$$depth --top-module framing_tb -Mdir $$run/obj \
	       tests/link/framing_tb.sv $(LINK_RTL) > $$run/build.log 2>&1 \
	     && $$run/obj/Vframing_tb +case=$(CASE) > $$run/verilator_$(CASE).log 2>&1 \
	     && grep -q "^PASS framing_tb DEPTH=$$depth case $(CASE)" $$run/verilator_$(CASE).log; then \
	    passed=$$((passed + 1)); echo "PASS verilator framing_tb DEPTH=$$depth case $(CASE)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL verilator framing_tb DEPTH=$$depth case $(CASE) (see $$run)"; \
	  fi; \
	  if iverilog -g2012 -Pframing_tb.DEPTH=$$depth -s framing_tb -o $$run/icarus.vvp \
	       tests/link/framing_tb.sv $(LINK_RTL) > $$run/icarus_build.log 2>&1 \
	     && vvp -n $$run/icarus.vvp +case=$(CASE) > $$run/icarus_$(CASE).log 2>&1 \
	     && grep -q "^PASS framing_tb DEPTH=$$depth case $(CASE)" $$run/icarus_$(CASE).log; then \
	    passed=$$((passed + 1)); echo "PASS icarus framing_tb DEPTH=$$depth case $(CASE)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL icarus framing_tb DEPTH=$$depth case $(CASE) (see $$run)"; \
	  fi; \
	done; \
	echo "link-case $(CASE): $$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -gt 0

link-lint:
	verilator --lint-only -Wall --top-module link_front_end rtl/link_front_end.sv rtl/link_writer.sv rtl/sync_bits.sv
	verilator --lint-only -Wall --top-module framing_voter rtl/framing_voter.sv

# generic synthesis of each unit at the planned depth, for its cell count
link-synth:
	@mkdir -p $(LINK_BUILD)/synth
	yosys -q -l $(LINK_BUILD)/synth/link_front_end.log -p "read_slang rtl/link_front_end.sv rtl/link_writer.sv \
	  rtl/sync_bits.sv -G DEPTH=8 --top link_front_end; hierarchy -top link_front_end; \
	  synth -top link_front_end -flatten; tee -o $(LINK_BUILD)/synth/link_front_end.stat stat"
	yosys -q -l $(LINK_BUILD)/synth/framing_voter.log -p "read_slang rtl/framing_voter.sv --top framing_voter; \
	  hierarchy -top framing_voter; synth -top framing_voter; tee -o $(LINK_BUILD)/synth/framing_voter.stat stat"
	@grep -H -E "^ +[0-9]+ cells" $(LINK_BUILD)/synth/*.stat
