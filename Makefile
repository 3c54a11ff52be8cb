# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets of festoon_rse
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
CONFIG  := signoff/festoon_rse.toml

.PHONY: all cases check-cases test-model bench mutants function proofs proofs-bad early check-floorplan ci signoff \
        own-checks-bad clean

all: placed

# ----------------------------------------------------------------------------
# Reference model and test cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	$(PYTHON) model/gen_cases.py --out tests/cases --check

test-model:
	$(PYTHON) -m pytest -q model

# ----------------------------------------------------------------------------
# Function: lock, design and bench through the sign-off command
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

# Coverage joined at RTL freeze
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

# The mutants that no test kills are proved to change no output; the bad
# target must see the proofs fail on edited copies that do
proofs:
	tb/formal/run_proofs.sh build/proofs

proofs-bad:
	tb/formal/run_proofs.sh build/proofs_bad --bad

# ----------------------------------------------------------------------------
# Physical flow (stage targets in flow/flow.mk)
# ----------------------------------------------------------------------------

include flow/flow.mk
include flow/views.mk

# ----------------------------------------------------------------------------
# Metal-only change (targets in flow/metal_eco.mk)
# ----------------------------------------------------------------------------

include flow/metal_eco.mk

early: placed
	signoff run $(CONFIG) --early $(PLACED_ODB)

# ----------------------------------------------------------------------------
# Own checks (each has a -bad target that must see it fail)
# ----------------------------------------------------------------------------

include scripts/four_state/four_state.mk
include scripts/scan_shift/scan_shift.mk
include scripts/clock_check.mk
include scripts/switch_sim/switch_sim.mk
include scripts/power_groups.mk
include scripts/reset_skew/reset_skew.mk

# ----------------------------------------------------------------------------
# Continuous integration and full sign-off
# ----------------------------------------------------------------------------

ci: check-cases test-model function reset-skew placed early check-floorplan
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(PLACED_ODB)

# Sign-off: the signoff command on the final layout, and every own check
# beside it (they read the layout, not the sign-off's results). Each own
# check runs even when an earlier one fails, and the target fails at the end
# if the sign-off or any own check did.
OWN_CHECKS     = check-floorplan scan-shift four-state clock-check switch-sim check-tm2 proofs reset-skew
OWN_CHECKS_BAD = $(addsuffix -bad,$(filter-out check-floorplan,$(OWN_CHECKS)))

signoff: gds
	@mkdir -p build/own_checks
	@signoff run $(CONFIG) -j 8 --record > build/own_checks/signoff.log 2>&1 & signoff_pid=$$!; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > build/own_checks/$$check.log 2>&1; then \
	    echo "own check $$check: PASS"; \
	  else \
	    echo "own check $$check: FAIL (build/own_checks/$$check.log)"; failed="$$failed $$check"; \
	  fi; \
	done; \
	wait $$signoff_pid; status=$$?; \
	tail -1 build/own_checks/signoff.log; \
	test $$status -eq 0 || failed="$$failed signoff"; \
	test -z "$$failed" || { echo "failed:$$failed"; exit 1; }

# Every own check must fail on its bad input
own-checks-bad:
	@for check in $(OWN_CHECKS_BAD); do \
	  $(MAKE) --no-print-directory $$check || { echo "$$check did not see its check fail"; exit 1; }; \
	done

clean:
	rm -rf build/flow build/signoff
