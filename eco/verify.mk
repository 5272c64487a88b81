# ============================================================================
# verify.mk : release 1.3 model, cases, benches and traces
# ============================================================================
ECO_VERIFY ?= build/eco-verify
ECO_ROOT    = $(ECO_VERIFY)/root
ECO_CASES  := tests/cases/eco1
ECO_UNITS   = $(sort $(wildcard tb/unit/*.sh))

.PHONY: eco-verify eco-model-test eco-cases eco-cases-write eco-units eco-hop-faults eco-bench eco-bench-root \
        eco-trace-compare eco-trace-compare-fault eco-lockstep eco-activity eco-verify-faults

eco-verify: eco-model-test eco-cases eco-units eco-hop-faults eco-bench eco-trace-compare \
            eco-trace-compare-fault eco-verify-faults eco-lockstep eco-activity

# ============================================================================
# Model and cases
# ============================================================================
eco-model-test: eco-tree
	$(PYTHON) $(ECO_TREE)/model/test_model.py

# The committed cases must be what the patched generator writes.
eco-cases: eco-tree
	rm -rf $(ECO_VERIFY)/cases
	$(PYTHON) $(ECO_TREE)/tests/gen_cases.py --out $(ECO_VERIFY)/cases
	diff -r -q $(ECO_CASES) $(ECO_VERIFY)/cases

eco-cases-write: eco-tree
	$(PYTHON) $(ECO_TREE)/tests/gen_cases.py --out $(ECO_CASES)

# ============================================================================
# Unit benches and the sign-off bench
# ============================================================================
# Each unit bench runs from the patched tree, so it builds the patched RTL.
eco-units: eco-tree
	@failed=""; \
	for bench in $(notdir $(ECO_UNITS)); do \
	  name=$${bench%.sh}; \
	  mkdir -p $(ECO_VERIFY)/unit; \
	  if BUILD_DIR=$(abspath $(ECO_VERIFY))/unit/$$name bash $(ECO_TREE)/tb/unit/$$bench \
	       > $(ECO_VERIFY)/unit/$$name.log 2>&1; then \
	    echo "$$name: pass, $$(tail -n 1 $(ECO_VERIFY)/unit/$$name.log)"; \
	  else \
	    echo "$$name: FAIL, $$(tail -n 1 $(ECO_VERIFY)/unit/$$name.log)"; failed="$$failed $$name"; \
	  fi; \
	done; \
	[ -z "$$failed" ] || { echo "unit benches failed:$$failed"; exit 1; }

# Directed tests of the weight reload with the audio stopped and of the
# ramp figure after a core reset
eco-hop-faults: eco-tree
	SOURCE_DIR=$(ECO_TREE) BUILD_DIR=$(ECO_VERIFY)/hop-faults eco/tb/hop_faults.sh

eco-bench: eco-tree
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1-bench -j 4

# ============================================================================
# Gating and trace checks on the patched tree
# ============================================================================
# The project's trace scripts run from a folder that holds the patched
# testbench, the cases of this checkout and the runs of the ECO design
# file, each with +error_limit=0 so that a failing run still traces to its
# end.
eco-bench-root: $(ECO_ROOT)/design.json

$(ECO_ROOT)/design.json: $(ECO_TREE)/.stamp $(ECO_DESIGN)
	rm -rf $(ECO_ROOT)
	mkdir -p $(ECO_ROOT)
	ln -s $(CURDIR)/scripts $(ECO_ROOT)/scripts
	ln -s $(abspath $(ECO_TREE))/tb $(ECO_ROOT)/tb
	ln -s $(CURDIR)/tests $(ECO_ROOT)/tests
	$(PYTHON) -c "import json, sys; design = json.load(open('$(ECO_DESIGN)')); \
	  design['bench']['plusargs'] = [entry + ' +error_limit=0' for entry in design['bench']['plusargs']]; \
	  json.dump(design, sys.stdout, indent=2)" > $@

eco-trace-compare: eco-tree eco-bench-root
	BENCH_ROOT=$(ECO_ROOT) BUILD_DIR=$(ECO_VERIFY)/trace SOURCE_DIR=$(ECO_TREE) eco/trace_compare.sh

# A disabled hop that steps the history slot must fail on the hop slot, one
# that reads the state SRAM must fail on a state pin, and pcm_out_data
# changed in one cycle must fail outside a window and pass inside it.
eco-trace-compare-fault: eco-tree eco-bench-root
	BENCH_ROOT=$(ECO_ROOT) BUILD_DIR=$(ECO_VERIFY)/faults SOURCE_DIR=$(ECO_TREE) \
	  REFERENCE=$(ECO_VERIFY)/trace eco/trace_window_fault.sh

# Release 1.2's model, release 1.2's RTL, an impulse sent only as word 0 and
# swapped race outputs must each fail the self-test, the bench or a unit
# bench of the patched tree.
eco-verify-faults: eco-tree eco-bench-root
	PYTHON=$(PYTHON) BENCH_ROOT=$(ECO_ROOT) BUILD_DIR=build/eco-verify-faults SOURCE_DIR=$(ECO_TREE) \
	  eco/verify_faults.sh

eco-lockstep: eco-tree eco-bench-root
	SOURCE_DIR=$(abspath $(ECO_TREE)) BUILD_DIR=$(abspath $(ECO_VERIFY))/lockstep GATED_UNITS=$(GATED_UNITS) \
	  LOCKSTEP_RUNS="workload core_reset audio_reset disabled_hop" $(ECO_ROOT)/scripts/lockstep.sh

eco-activity: eco-tree eco-bench-root
	SOURCE_DIR=$(abspath $(ECO_TREE)) BUILD_DIR=$(abspath $(ECO_VERIFY))/activity \
	  ACTIVITY_TABLE=$(abspath $(ACTIVITY_TABLE)) $(ECO_ROOT)/scripts/activity.sh
