CI_THREADS ?= 8
CI_OUT      = build/signoff

.PHONY: ci ci-function ci-eco ci-grade ci-lp ci-wait ci-repair ci-flow ci-equivalence ci-early ci-tests

ci: ci-function ci-eco ci-grade ci-lp ci-wait ci-repair ci-flow ci-equivalence ci-early ci-tests

# FUNCTION
ci-function:
	signoff run signoff/vfe.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/ci-function

# ECO
# The patched sources of the ECO get the same function checks, and a short
# sweep of seeds over the runs that the change touches.
ci-eco:
	$(MAKE) eco-source
	signoff run $(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/ci-eco-function
	$(MAKE) eco-sweep ECO_SWEEP_JOBS=$(CI_THREADS)

# SPEED GRADE
# The grade's sources get the function checks at its bench period, the probe
# of the register crossing's reset window and a sweep of ten seeds, and its
# flow runs through placement with the equivalence and early checks.
ci-grade: views
	$(MAKE) grade-source
	signoff run $(GRADE_SIGNOFF) --only lock,design,bench -j $(CI_THREADS) --out $(CI_OUT)/ci-grade-function
	$(MAKE) grade-reset-window
	$(MAKE) grade-sweep GRADE_SWEEP_JOBS=$(CI_THREADS)
	$(MAKE) grade-equivalence LAYOUT_THREADS=$(CI_THREADS)
	signoff run $(GRADE_SIGNOFF) --early $(GRADE_LAYOUT)/place.def -j $(CI_THREADS) --out $(CI_OUT)/ci-grade-early

# LOW-POWER REVISION AND SPARE CELLS
# The revision's sources, design and bench are the grade's, so the function
# checks of ci-grade serve both, and here only their locks are compared.
# Release 2.3 is laid out with release 2.2's flow, so its placement stands
# for the spare flow (ci-repair).
ci-lp: views
	$(MAKE) grade-source
	signoff run $(LP_SIGNOFF) --only lock -j $(CI_THREADS) --out $(CI_OUT)/ci-lp-lock
	signoff run $(SPARE_SIGNOFF) --only lock -j $(CI_THREADS) --out $(CI_OUT)/ci-spare-lock

# RELEASE 2.2.1
# The changed sources get the function checks with coverage and mutants.
# Its layout, release 2.2's changed in metal alone, is no longer built here.
ci-wait: views
	$(MAKE) wait-source
	signoff run $(WAIT_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/ci-wait-function

# RELEASE 2.3
# The repaired sources get the function checks with coverage and mutants,
# and their layout runs through the spare stage with the floorplan and spare
# checks, the gate check, the equivalence check with synthesis's hints and
# the early check.
ci-repair: views
	$(MAKE) repair-source
	signoff run $(REPAIR_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_OUT)/ci-repair-function
	$(MAKE) repair-equivalence LAYOUT_THREADS=$(CI_THREADS)
	$(MAKE) repair-gates-place LAYOUT_THREADS=$(CI_THREADS)
	signoff run $(REPAIR_SIGNOFF) --early $(REPAIR_LAYOUT)/spares.def -j $(CI_THREADS) --out $(CI_OUT)/ci-repair-early

# FLOW THROUGH PLACEMENT
ci-flow: views synth
	$(MAKE) layout-ci LAYOUT_THREADS=$(CI_THREADS)

ci-equivalence: ci-flow
	$(MAKE) equivalence NETLIST=$(LAYOUT_DIR)/place.v

ci-early: ci-flow
	signoff run signoff/vfe.toml --early $(LAYOUT_DIR)/place.def -j $(CI_THREADS) --out $(CI_OUT)/ci-early

# OWN TESTS
ci-tests:
	python3 -m pytest -q tests
