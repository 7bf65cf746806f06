MODEL_DIR ?= model/murphi
MODEL_BUILD ?= build/model
MODEL_NAMES ?= flush link_reset alignment_queue alignment_depth5 alignment_late alignment_wrong_tag alignment_corrupt_tag \
  alignment_beyond_late alignment_beyond_early
MODEL_THREADS ?= 4
MODEL_TIME_LIMIT ?= 300
RUMUR ?= rumur
MODEL_CC ?= cc

# the head queue model at three sizes, with a wrong or corrupt tag and with a link beyond the skew, with the constants
# that ALIGNMENT_RULES sets
# (ALIGNMENT_RULES="DROP_TEACHES=false FULL_FIRST=false HOLDER_LIMIT=false ARM_FRAMED=false TARGET_AFTER=false
# TARGET_GUARD=false" gives the rules before Q3 to Q7, and FULL_LEFT_OUT=false LATE_BEHIND=false FAILURE_KEPT=false
# those before Q1 and Q2, AHEAD_DROP=false the run state without the ahead limit, SIDE_LEFT_OUT=false the
# leave-out at a full holder that took every holder below full with the links that did not hold, NEARLY_FULL=false
# and LOW_LATE=false the full report and late side before Q9, HELD_TAG_DROP=false a held marker kept whatever the tag
# bits of its record, ARRIVAL_LEFT_OUT=false the leave-out before Q8, which SIDE_LEFT_OUT and LOW_LATE then select,
# ALIGNED_KEEPS=false the held-tag drop on an aligned link too, and GIVEN_UP_ARRIVAL=false the arrival before the
# first part of Q10; BEYOND_FALLBACK=true, alone or with FALLBACK_OUTNUMBERED=true or FALLBACK_REPEATED=true, gives a
# candidate threshold between the sides that the RTL does not take)
ALIGNMENT_RULES ?=
MODEL_QUEUE_NAMES := alignment_queue alignment_depth5 alignment_late alignment_wrong_tag alignment_corrupt_tag \
  alignment_beyond_late alignment_beyond_early
MODEL_SETTINGS_alignment_queue := $(ALIGNMENT_RULES)
MODEL_SETTINGS_alignment_depth5 := DEPTH=5 RECOVERY_BOUND=70 $(ALIGNMENT_RULES)
MODEL_SETTINGS_alignment_late := DEPTH=7 FIRST_HIGH=0 SECOND_LOW=10 SECOND_HIGH=10 SILENT=false JOINING=true \
  ALL_CASES=false RECOVERY_BOUND=80 $(ALIGNMENT_RULES)
MODEL_SETTINGS_alignment_wrong_tag := DEPTH=5 SILENT=false ALL_UP=true ALL_CASES=false WRONG_TAG=true \
  RECOVERY_BOUND=70 $(ALIGNMENT_RULES)
MODEL_SETTINGS_alignment_corrupt_tag := DEPTH=5 SILENT=false ALL_UP=true ALL_CASES=false WRONG_TAG=true \
  MARKER_LOST=false RECOVERY_BOUND=70 $(ALIGNMENT_RULES)
MODEL_SETTINGS_alignment_beyond_late := DEPTH=5 FIRST_HIGH=1 SECOND_LOW=8 SECOND_HIGH=11 SILENT=false ALL_CASES=false \
  BEYOND_BOUND=120 $(ALIGNMENT_RULES)
MODEL_SETTINGS_alignment_beyond_early := DEPTH=5 FIRST_LOW=8 FIRST_HIGH=11 SECOND_LOW=8 SECOND_HIGH=11 SILENT=false \
  ALL_CASES=false OUTLIER=0 BEYOND_BOUND=120 $(ALIGNMENT_RULES)

.PHONY: model model-settings
.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c

model: $(addprefix $(MODEL_BUILD)/,$(MODEL_NAMES))
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  echo "model $$name"; \
	  if timeout $(MODEL_TIME_LIMIT) $(MODEL_BUILD)/$$name > $$log 2>&1; then code=0; else code=$$?; fi; \
	  if [ $$code -eq 124 ]; then \
	    echo "model $$name: FAIL, no result within $(MODEL_TIME_LIMIT) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q "No error found" $$log; then \
	    echo "model $$name: FAIL (exit $$code), see $$log"; \
	    grep -A2 "error trace for\|not hit" $$log | head -20 || true; \
	    status=1; \
	  else \
	    echo "model $$name: PASS, $$(grep -E 'states, .* rules fired' $$log | sed 's/^[[:space:]]*//')"; \
	  fi; \
	done; \
	exit $$status

# A setting replaces the value of one constant. The copy is rewritten only when it
# changes, so that an unchanged model is not compiled again.
$(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_QUEUE_NAMES))): $(MODEL_BUILD)/%.m: $(MODEL_DIR)/alignment_queue.m model-settings
	@mkdir -p $(MODEL_BUILD)
	@cp $< $@.new
	@for setting in $(MODEL_SETTINGS_$*); do \
	  name=$${setting%%=*}; \
	  if [ "$$(grep -c "^  $$name: .*;$$" $@.new)" != 1 ]; then echo "model: no constant $$name in $<"; rm -f $@.new; exit 1; fi; \
	  sed -i "s/^  $$name: .*;$$/  $$name: $${setting#*=};/" $@.new; \
	done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(MODEL_BUILD)/%.m: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_BUILD)
	cp $< $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found, install the rumur package"; exit 1; }
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread
