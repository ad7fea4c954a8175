# PROTOCOL MODELS
# Included from the top Makefile, so every path is relative to the
# repository root. Runs outside CI.

MODEL_SAVED_GOAL := $(.DEFAULT_GOAL)

MODEL_BUILD := build/models
MODEL_THREADS := 4
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
RUMUR ?= rumur
RUMUR_FLAGS := --deadlock-detection off

# RUNS
# A run is MODEL.SCENARIO.FAULT. Fault 0 is the fixed design and must pass.
# Every other run must fail on the property named for it below.
MODEL_PASS_RUNS := \
  messages.0.0 messages.1.0 messages.2.0 messages.3.0 messages.4.0 \
  scoreboard.0.0 scoreboard.1.0 scoreboard.2.0 scoreboard.3.0 scoreboard.4.0

MODEL_FAIL_RUNS := \
  messages.3.1 messages.3.2 messages.2.3 messages.1.4 messages.1.5 messages.2.6 \
  messages.4.7 messages.4.8 messages.4.9 messages.4.10 \
  scoreboard.1.1 scoreboard.1.2 scoreboard.1.3 scoreboard.2.4 scoreboard.3.5 \
  scoreboard.3.6 scoreboard.4.7

model_expect_messages.3.1 := late completion counts down a newer frame's slot
model_expect_messages.3.2 := host reuses a ring entry that the block may still read
model_expect_messages.2.3 := late completion counts down a newer frame's slot
model_expect_messages.1.4 := ring entry or records read after release
model_expect_messages.1.5 := reference item names the wrong picture
model_expect_messages.2.6 := late completion counts down a newer frame's slot
model_expect_messages.4.7 := a register access is performed twice
model_expect_messages.4.8 := a register access is performed twice
model_expect_messages.4.9 := a register access is performed twice
model_expect_messages.4.10 := reg_ack is low while the core domain is in reset
model_expect_scoreboard.1.1 := reference item names the wrong picture
model_expect_scoreboard.1.2 := reference item names the wrong picture
model_expect_scoreboard.1.3 := frame issues before its reference is decoded
model_expect_scoreboard.2.4 := reference item names the wrong picture
model_expect_scoreboard.3.5 := late completion counts down a newer frame's slot
model_expect_scoreboard.3.6 := late completion counts down a newer frame's slot
model_expect_scoreboard.4.7 := every frame of a sound stream issues and completes

model_name = $(word 1,$(subst ., ,$(1)))
model_scenario = $(word 2,$(subst ., ,$(1)))
model_fault = $(word 3,$(subst ., ,$(1)))

.PHONY: model model-runs model-clean

# One verifier at a time, whatever -j the caller gave.
model:
	$(MAKE) --no-print-directory -j1 -f mk/model.mk model-runs

model-runs: $(MODEL_PASS_RUNS:%=$(MODEL_BUILD)/%.pass) $(MODEL_FAIL_RUNS:%=$(MODEL_BUILD)/%.fail)
	@printf '%-18s %-8s %12s %8s\n' run outcome states seconds > $(MODEL_BUILD)/summary.txt
	@for run in $(MODEL_PASS_RUNS) $(MODEL_FAIL_RUNS); do \
	  outcome=holds; [ -f $(MODEL_BUILD)/$$run.fail ] && outcome=fails; \
	  line=$$(grep -E '^[[:space:]]+[0-9]+ states,' $(MODEL_BUILD)/$$run.log | tail -1); \
	  printf '%-18s %-8s %12s %8s\n' $$run $$outcome \
	    "$$(echo $$line | cut -d' ' -f1)" "$$(echo $$line | sed -e 's/.* in \([0-9]*\)s\./\1/')"; \
	done >> $(MODEL_BUILD)/summary.txt
	@cat $(MODEL_BUILD)/summary.txt

# VERIFIERS
$(MODEL_BUILD)/%.m: model/messages.m model/scoreboard.m mk/model.mk
	@mkdir -p $(MODEL_BUILD)
	sed -e 's/^  SCENARIO : [0-9]*;/  SCENARIO : $(call model_scenario,$*);/' \
	    -e 's/^  FAULT : [0-9]*;/  FAULT : $(call model_fault,$*);/' \
	    model/$(call model_name,$*).m > $@

# Fault runs search on one thread, so that each finds the same first
# counterexample every time.
$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --threads $(if $(filter 0,$(call model_fault,$*)),$(MODEL_THREADS),1) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	./$< > $@.part 2>&1; echo "verifier exit $$?" >> $@.part
	mv $@.part $@

# VERDICTS
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.log
	grep -q '^verifier exit 0$$' $<
	grep -q 'No error found' $<
	touch $@

$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.log
	! grep -q '^verifier exit 0$$' $<
	grep -q "$(model_expect_$*)" $<
	touch $@

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/%.log

model-clean:
	rm -rf $(MODEL_BUILD)

.DEFAULT_GOAL := $(MODEL_SAVED_GOAL)
