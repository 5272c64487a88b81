# ============================================================================
# Makefile : build, test and sign-off of meersburg_se
# ============================================================================

SIGNOFF_CONFIG := signoff/meersburg_se.toml
PYTHON         ?= python3

.PHONY: all ci model-test cases bench signoff-early signoff clean

all: place

-include flow/flow.mk
-include eco/eco.mk
-include eco/checks.mk
-include eco/verify.mk
-include flow/handoff.mk
include scripts/checks.mk
include scripts/gating.mk

# Release 1.2's own checks run while the ECO's sign-off run goes on, and
# the ECO's own checks after it.
OWN_CHECKS += eco-signoff-wait eco-own-checks

# ============================================================================
# Verification
# ============================================================================

model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# ============================================================================
# Continuous integration
# ============================================================================

# Release 1.3's checks run beside release 1.2's, and each prints its own
# count.
ci:
	@mkdir -p build/ci
	@eco/ci.sh > build/ci/eco.log 2>&1 & eco=$$!; \
	scripts/ci.sh; release=$$?; \
	wait $$eco; eco_status=$$?; \
	echo "=== release 1.3 checks (build/ci/eco.log)"; \
	grep -E "^=== .*: (pass|FAIL)|^failed:" build/ci/eco.log; tail -n 1 build/ci/eco.log; \
	test $$release -eq 0 && test $$eco_status -eq 0

clean:
	rm -rf build/flow build/signoff
