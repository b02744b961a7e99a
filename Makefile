# ============================================================================
# Makefile  -  Test, layout, sign-off and hand-off targets
# ============================================================================

include layout.mk
include checks.mk
include eco/eco.mk

SIGNOFF_CONFIG = signoff/fanworm.toml
SIGNOFF_OUT    = build/signoff

.PHONY: ci test model-test function own-checks signoff signoff-run signoff-record clean-build

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The continuous-integration run: every step runs, and the summary line
# counts them.
ci:
	python3 scripts/run_checks.py model-test function flow-checks flow-checks-fault early \
	    check-floorplan check-floorplan-fault equivalence scan-flush sim-four-state check-vt

test: ci

model-test:
	python3 -m model.selftest

# Testbench, design rules and the lock, on the RTL alone
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 4 \
	    --out $(SIGNOFF_OUT)/function

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The project's own checks of what the sign-off command does not measure,
# then the command itself. Any failure fails the target.
OWN_CHECKS = check-floorplan flow-checks scan-flush sim-four-state equivalence check-vt \
             placement-record

own-checks: final
	python3 scripts/run_checks.py $(OWN_CHECKS)

signoff: final
	python3 scripts/run_checks.py $(OWN_CHECKS) signoff-run

signoff-run: final
	signoff run $(SIGNOFF_CONFIG) -j 4 --out $(SIGNOFF_OUT)/fanworm

signoff-record: final
	signoff run $(SIGNOFF_CONFIG) -j 4 --record --out $(SIGNOFF_OUT)/fanworm

clean-build:
	rm -rf build/fanworm build/signoff
