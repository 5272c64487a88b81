# ============================================================================
# gating.mk : unit clock gates against release 1.1
# ============================================================================
GATING_BUILD   ?= build/gating
GATING_SOURCE  ?= .
GATING_FAULTS   = $(GATING_BUILD)/faults
GATED_UNITS    ?= warp_line,warp_fir,band_analysis,mac_lane,weight_path,nn_engine,coef_unit
ACTIVITY_TABLE ?= tests/cases/unit_activity.txt
TRACE_RELEASE  ?= tests/cases/release-1.1

# Removed enable term, stuck-open unit and over-open term of the faults
FAULT_UNIT ?= mac_lane
FAULT_TERM ?= shift_q
STUCK_UNIT ?= mac_lane
OVER_UNIT  ?= nn_engine
OVER_TERM  ?= hop_state == HOP_ANALYSIS

.PHONY: trace-reference trace-compare lockstep activity gating-faults gating-term-rtl \
        trace-compare-fault trace-glitch-fault trace-term-fault lockstep-fault \
        activity-fault activity-stuck-fault activity-over-fault activity-mutant-fault \
        activity-mutant-read activity-mutant-state

# ============================================================================
# Trace comparison
# ============================================================================
# Writes the reference traces of tests/cases/release-1.1, to be committed
trace-reference:
	BUILD_DIR=$(GATING_BUILD)/reference REFERENCE_DIR=$(TRACE_RELEASE) scripts/trace_reference.sh

trace-compare:
	SOURCE_DIR=$(GATING_SOURCE) BUILD_DIR=$(GATING_BUILD)/trace REFERENCE_DIR=$(TRACE_RELEASE) \
	  scripts/trace_compare.sh

# ============================================================================
# Lockstep and activity
# ============================================================================
lockstep:
	SOURCE_DIR=$(GATING_SOURCE) BUILD_DIR=$(GATING_BUILD)/lockstep GATED_UNITS=$(GATED_UNITS) \
	  scripts/lockstep.sh

activity:
	SOURCE_DIR=$(GATING_SOURCE) BUILD_DIR=$(GATING_BUILD)/activity ACTIVITY_TABLE=$(ACTIVITY_TABLE) \
	  scripts/activity.sh

# ============================================================================
# Faults
# ============================================================================
gating-faults: trace-compare-fault lockstep-fault activity-fault

trace-compare-fault: trace-glitch-fault trace-term-fault

# Every port of the workload trace changed in one cycle must fail at that
# cycle and port.
trace-glitch-fault:
	scripts/trace_glitch.sh $(TRACE_RELEASE) workload $(GATING_FAULTS)/glitch

# An RTL copy with one term of a unit enable removed must differ from
# release 1.1 at the ports and at that unit's outputs.
gating-term-rtl:
	python3 scripts/trace_fault.py drop-term $(GATING_SOURCE) $(GATING_FAULTS)/term_rtl \
	  --unit $(FAULT_UNIT) --term $(FAULT_TERM)

trace-term-fault: gating-term-rtl
	! SOURCE_DIR=$(GATING_FAULTS)/term_rtl BUILD_DIR=$(GATING_FAULTS)/term_trace REFERENCE_DIR=$(TRACE_RELEASE) \
	  scripts/trace_compare.sh > $(GATING_FAULTS)/term_trace.txt
	@grep "FAIL" $(GATING_FAULTS)/term_trace.txt
	@grep -q "^TRACE COMPARE FAIL: [1-9][0-9]* of [0-9]* runs differ" $(GATING_FAULTS)/term_trace.txt

lockstep-fault: gating-term-rtl
	! SOURCE_DIR=$(GATING_FAULTS)/term_rtl BUILD_DIR=$(GATING_FAULTS)/term_lockstep GATED_UNITS=$(GATED_UNITS) \
	  scripts/lockstep.sh > $(GATING_FAULTS)/term_lockstep.txt
	@grep "FAIL" $(GATING_FAULTS)/term_lockstep.txt
	@grep -q "^[a-z_]*: FAIL, cycle [0-9]*: [^ ]*u_$(FAULT_UNIT)\.[a-z_]* (output)" $(GATING_FAULTS)/term_lockstep.txt

activity-fault: activity-stuck-fault activity-over-fault activity-mutant-fault

# An RTL copy with one unit gate held open must fail on that unit's count.
activity-stuck-fault:
	python3 scripts/lockstep_open.py $(GATING_SOURCE) $(GATING_FAULTS)/stuck_rtl --units $(GATED_UNITS) --open $(STUCK_UNIT)
	! SOURCE_DIR=$(GATING_FAULTS)/stuck_rtl BUILD_DIR=$(GATING_FAULTS)/stuck_activity ACTIVITY_TABLE=$(ACTIVITY_TABLE) \
	  scripts/activity.sh > $(GATING_FAULTS)/stuck_activity.txt
	@grep "^ACTIVITY" $(GATING_FAULTS)/stuck_activity.txt
	@grep -q "^ACTIVITY FAIL: [^ ]*u_$(STUCK_UNIT)\.unit_gate open [0-9]* cycles in a hop, +" $(GATING_FAULTS)/stuck_activity.txt

# The engine's enable held open through the whole band analysis reads about
# 23% over its row and must fail.
activity-over-fault:
	python3 scripts/trace_fault.py add-term $(GATING_SOURCE) $(GATING_FAULTS)/over_rtl --unit $(OVER_UNIT) --term "$(OVER_TERM)"
	! SOURCE_DIR=$(GATING_FAULTS)/over_rtl BUILD_DIR=$(GATING_FAULTS)/over_activity ACTIVITY_TABLE=$(ACTIVITY_TABLE) \
	  scripts/activity.sh > $(GATING_FAULTS)/over_activity.txt
	@grep "^ACTIVITY" $(GATING_FAULTS)/over_activity.txt
	@grep -q "^ACTIVITY FAIL: [^ ]*u_$(OVER_UNIT)\.unit_gate open [0-9]* cycles in a hop, +" $(GATING_FAULTS)/over_activity.txt

# Two mutants that the sign-off command drew and the testbench cannot see,
# because they only hold a unit gate open: pass_done inverted in the delay
# line's read enable, and the engine's state_enable register held at 1.
# They are simulated without assertions, as the sign-off mutants are, since
# the delay line's read_register_current assertion stops the first.
activity-mutant-fault: activity-mutant-read activity-mutant-state

activity-mutant-read:   MUTANT_UNIT = warp_line
activity-mutant-read:   MUTANT_EDIT = s/| running | pass_done | index_nonzero/| running | ~pass_done | index_nonzero/
activity-mutant-state:  MUTANT_UNIT = nn_engine
activity-mutant-state:  MUTANT_EDIT = s/state_enable <= port_access;/state_enable <= 1'b1;/

activity-mutant-read activity-mutant-state: activity-mutant-%:
	rm -rf $(GATING_FAULTS)/mutant_$*
	mkdir -p $(GATING_FAULTS)/mutant_$*
	cp -r $(GATING_SOURCE)/rtl $(GATING_SOURCE)/design.json $(GATING_FAULTS)/mutant_$*/
	sed -i "$(MUTANT_EDIT)" $(GATING_FAULTS)/mutant_$*/rtl/$(MUTANT_UNIT).sv
	! cmp -s $(GATING_SOURCE)/rtl/$(MUTANT_UNIT).sv $(GATING_FAULTS)/mutant_$*/rtl/$(MUTANT_UNIT).sv
	! SOURCE_DIR=$(GATING_FAULTS)/mutant_$* BUILD_DIR=$(GATING_FAULTS)/mutant_$*_activity ACTIVITY_TABLE=$(ACTIVITY_TABLE) \
	  TRACE_VERILATOR_FLAGS=--no-assert scripts/activity.sh > $(GATING_FAULTS)/mutant_$*.txt
	@grep "^ACTIVITY" $(GATING_FAULTS)/mutant_$*.txt
	@grep -q "^ACTIVITY FAIL: [^ ]*u_$(MUTANT_UNIT)\.unit_gate open [0-9]* cycles in a hop, +" $(GATING_FAULTS)/mutant_$*.txt
