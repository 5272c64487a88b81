# ============================================================================
# Makefile : build, test and sign-off of meersburg_se
# ============================================================================

SIGNOFF_CONFIG := signoff/meersburg_se.toml
PYTHON         ?= python3

.PHONY: all ci model-test cases bench signoff-early signoff clean

all: place

-include flow/flow.mk
-include flow/handoff.mk
include scripts/checks.mk
include scripts/gating.mk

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

ci:
	scripts/ci.sh

clean:
	rm -rf build/flow build/signoff
