# ----------------------------------------------------------------------------
# Makefile  --  Quedgeley-L2C build, flow and sign-off targets
# ----------------------------------------------------------------------------

.DEFAULT_GOAL := help

BUILD   ?= build
THREADS ?= 8
SIGNOFF ?= signoff
CONFIG  := signoff/l2c_bank.toml

include flow/flow.mk
include flow/backend.mk
include tests/checks.mk
include tb/tb.mk
include model/model.mk

.PHONY: help
help:
	@echo "make sim | sim-lanes8 | model | synth | floorplan | global | place | ci | signoff"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The function checks and the flow to global placement run side by side; each
# writes its own log, and the closing line counts the parts that passed.
CI_OUT := $(BUILD)/ci

.PHONY: ci ci-function ci-flow
ci:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1; echo $$? > $(CI_OUT)/function.rc & \
	 $(MAKE) --no-print-directory ci-flow THREADS=8 > $(CI_OUT)/flow.log 2>&1; echo $$? > $(CI_OUT)/flow.rc; \
	 wait; \
	 passed=0; failed=0; \
	 for part in function flow; do \
	   echo "==== $$part"; tail -n 25 $(CI_OUT)/$$part.log; \
	   if [ "$$(cat $(CI_OUT)/$$part.rc)" = 0 ]; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "ci: $$part FAILED"; fi; \
	 done; \
	 echo "ci: $$passed passed, $$failed failed"; \
	 [ $$failed = 0 ]

ci-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci_function -j 6

ci-flow: floorplan_checks
	$(MAKE) --no-print-directory four_state
	$(MAKE) --no-print-directory eco_repair eco_repair_bad
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_OUT)/2_floorplan.odb --out $(BUILD)/signoff/ci_early -j 4

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds every stage to GDS, then runs the sign-off command in both modes
# at both corners, the project's own checks and the hand-off views side by
# side (each reads the finished database only; the checks and the views
# write their logs to build/checks.log and build/views.log, printed at the
# end); any of them failing fails the target. SIGNOFF_FLAGS=--record writes
# the run's figures to runs/signoff.csv.
.PHONY: signoff
signoff: finish
	@status=0; \
	 $(MAKE) --no-print-directory checks > $(BUILD)/checks.log 2>&1 & checks=$$!; \
	 $(MAKE) --no-print-directory views > $(BUILD)/views.log 2>&1 & views=$$!; \
	 $(SIGNOFF) run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	 wait $$checks || { status=1; echo "make signoff: the project's checks failed"; }; \
	 echo "==== make checks (build/checks.log)"; cat $(BUILD)/checks.log; \
	 wait $$views || { status=1; echo "make signoff: the hand-off views failed"; }; \
	 echo "==== make views (build/views.log)"; tail -n 25 $(BUILD)/views.log; \
	 exit $$status
