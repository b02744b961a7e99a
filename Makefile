# ============================================================================
# Makefile  -  Test, layout, sign-off and hand-off targets
# ============================================================================

include layout.mk
include checks.mk
include eco/eco.mk
include tools/unit_cells.mk

SIGNOFF_CONFIG = signoff/fanworm.toml
SIGNOFF_OUT    = build/signoff

.PHONY: ci test model-test function own-checks signoff signoff-run eco-signoff-run release release-base \
        release-eco clean-build

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# The continuous-integration run: every step runs, and the summary line
# counts them.
ci:
	python3 scripts/run_checks.py model-test function bench-faults bench-misses flow-checks flow-checks-fault early \
	    check-floorplan check-floorplan-fault equivalence scan-flush sim-four-state check-vt \
	    merger-bench merger-bench-fault eco-model-test eco-bench eco-own-checks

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
# then the command itself, for the base design and for the headroom ECO,
# with the hand-off views of both. Any failure fails the target. One
# sign-off run at a time fits the build machine's memory, so the two runs
# follow each other.
OWN_CHECKS = check-floorplan flow-checks scan-flush sim-four-state equivalence check-vt \
             placement-record
SIGNOFF_JOBS  ?= 12
SIGNOFF_FLAGS ?= --record

own-checks: final
	python3 scripts/run_checks.py $(OWN_CHECKS)

signoff: final eco-final
	python3 scripts/run_checks.py $(OWN_CHECKS) eco-own-checks views eco-views signoff-run eco-signoff-run

signoff-run: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fanworm

eco-signoff-run: eco-final
	signoff run signoff/fanworm_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/fanworm_eco

# Both configurations against the release bars, where nothing may be open
release:
	python3 scripts/run_checks.py release-base release-eco

release-base: final
	signoff run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release_fanworm

release-eco: eco-final
	signoff run signoff/fanworm_eco.toml --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/release_fanworm_eco

clean-build:
	rm -rf build/fanworm build/fanworm_eco build/eco build/checks build/signoff
