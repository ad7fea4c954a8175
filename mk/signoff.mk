# SIGN-OFF
# Every step runs even when an earlier one failed, so that each verdict is
# printed, and the run fails unless all of them pass.

SIGNOFF_CONFIG  = signoff/vfe.toml
SIGNOFF_OUT     = build/signoff/vfe
SIGNOFF_THREADS ?= 4
TARGETS_DIR     = build/targets
DESIGN_FILE     = design.json
# The current release, with release 2.2's layout, whose outline, pins and pin
# order it keeps. The earlier releases' own steps stay in their make files
# and are run by make signoff at the commit that the README names.
SIGNOFF_STEPS   = spare-layout \
                  repair-build repair-gates repair-signoff-run repair-scan repair-four-state repair-targets

# Minimum length of each reset, in cycles of its own clock.
RESET_LENGTHS = core_rst_n=core_clk:32 reg_rst_n=reg_clk:8

.PHONY: signoff $(SIGNOFF_STEPS)

signoff:
	@mkdir -p $(TARGETS_DIR)
	@rm -f $(TARGETS_DIR)/verdicts
	@failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict  $$step" >> $(TARGETS_DIR)/verdicts; \
	done; \
	echo; cat $(TARGETS_DIR)/verdicts; \
	exit $$failed

# BUILD
signoff-build:
	$(MAKE) --no-print-directory views synth gds

# SIGN-OFF COMMAND
# SIGNOFF OPEN exits 0 too, so only a last line of SIGNOFF PASS passes here.
signoff-run:
	@mkdir -p $(TARGETS_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) 2>&1 | tee $(TARGETS_DIR)/signoff.log
	@tail -n 1 $(TARGETS_DIR)/signoff.log | grep -q '^SIGNOFF PASS'

# SCAN SHIFT
# The target checks read this log.
signoff-scan:
	@mkdir -p $(TARGETS_DIR)
	set -o pipefail; $(MAKE) --no-print-directory scan-check 2>&1 | tee $(TARGETS_DIR)/scan_shift.log

# FOUR-STATE SIMULATION
four-state:
	$(PYTHON) scripts/four_state_check.py --design $(DESIGN_FILE) --root . \
	  $(foreach model,$(wildcard tb/models/*.v),--model $(model)) \
	  $(foreach reset,$(RESET_LENGTHS),--reset $(reset)) \
	  --simulator $(SIMULATE_FOUR_STATE) --work $(TARGETS_DIR)/four_state

# TARGETS
# An ECO's layout keeps the released outline, and its latency comes from its
# own sign-off run.
TARGETS_REPORTS   =
TARGETS_FLOORPLAN =
# A grade in the slot of a release keeps that release's outline and the mean
# arrival of its spine.
TARGETS_KEPT      =
TARGETS_KEPT_FLOORPLAN =
TARGETS_MEAN_ARRIVAL =

targets:
	$(PYTHON) scripts/check_targets.py --layout-dir $(LAYOUT_DIR) $(foreach lef,$(LAYOUT_LEFS),--lef $(lef)) \
	  --signoff-config $(SIGNOFF_CONFIG) --scan-log $(TARGETS_DIR)/scan_shift.log --work $(TARGETS_DIR) \
	  $(if $(TARGETS_REPORTS),--signoff-reports $(TARGETS_REPORTS)) $(if $(TARGETS_FLOORPLAN),--floorplan-def $(TARGETS_FLOORPLAN)) \
	  $(if $(TARGETS_KEPT),--kept-outline $(TARGETS_KEPT)) $(if $(TARGETS_KEPT_FLOORPLAN),--kept-floorplan $(TARGETS_KEPT_FLOORPLAN)) \
	  $(if $(TARGETS_MEAN_ARRIVAL),--mean-arrival $(TARGETS_MEAN_ARRIVAL))
