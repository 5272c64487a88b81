# ============================================================================
# checks.mk : project checks beside the sign-off command
# ============================================================================
FLOW_DIR       ?= build/flow
OWN_BUILD      ?= build/ownchecks
OWN_FAULTS_DIR  = $(OWN_BUILD)/faults
OWN_OPENROAD    = openroad -no_init -no_splash -exit -threads 2

# Databases: the routed one once it exists, else the placed one or the
# newest after the clock tree.
PLACED_DB ?= $(FLOW_DIR)/8_place.odb
SCAN_DB   ?= $(firstword $(wildcard $(FLOW_DIR)/final.odb) $(PLACED_DB))
TREE_DB   ?= $(firstword $(wildcard $(FLOW_DIR)/final.odb) $(shell ls -t $(FLOW_DIR)/*cts*.odb 2> /dev/null))

OWN_CHECKS += scan-shift reset-four-state reset-four-state-netlist reset-four-state-routed clock-skew \
              utilization antenna-strict macro-output-load power-groups
OWN_FAULTS += scan-shift-fault reset-four-state-fault reset-four-state-routed-fault clock-skew-fault \
              utilization-fault antenna-strict-fault macro-output-load-fault power-groups-fault

.PHONY: own-faults scan-shift scan-shift-fault \
        reset-four-state reset-four-state-netlist reset-four-state-fault \
        reset-four-state-routed reset-four-state-routed-fault routed-netlist \
        clock-skew clock-skew-fault utilization utilization-fault \
        antenna-strict antenna-strict-fault macro-output-load macro-output-load-fault cell-counts \
        power-groups power-groups-fault

own-faults: $(OWN_FAULTS)

# ============================================================================
# Scan shift
# ============================================================================
scan-shift:
	CHECK_DB=$(SCAN_DB) SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt scripts/scan_shift.sh

# Two neighbours swapped must show in the flop states, a bypassed flop at
# scan_out, and a reset synchronizer left in the reset path in test mode
# (which pulses the core reset during shift) at scan_out too.
scan-shift-fault: scan-fault-swap scan-fault-break scan-fault-bypass

scan-fault-swap:   FAULT_SIGN = FAIL: .* [1-9][0-9]* of [0-9]* flop states wrong
scan-fault-break:  FAULT_SIGN = FAIL: [1-9][0-9]* of [0-9]* scan_out bits
scan-fault-bypass: FAULT_SIGN = FAIL: [1-9][0-9]* of [0-9]* scan_out bits

scan-fault-%:
	@mkdir -p $(OWN_FAULTS_DIR)
	CHECK_DB=$(SCAN_DB) FAULT_DB=$(OWN_FAULTS_DIR)/scan_$*.odb SCAN_FAULT=$* \
	  $(OWN_OPENROAD) tests/cases/scan_fault.tcl > $(OWN_FAULTS_DIR)/scan_$*.log 2>&1
	! CHECK_DB=$(OWN_FAULTS_DIR)/scan_$*.odb SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt \
	  BUILD_DIR=$(OWN_BUILD)/scan_$* scripts/scan_shift.sh > $(OWN_FAULTS_DIR)/scan_$*.txt
	@grep "^SCAN SHIFT" $(OWN_FAULTS_DIR)/scan_$*.txt
	@grep -q "^SCAN SHIFT $(FAULT_SIGN)" $(OWN_FAULTS_DIR)/scan_$*.txt

# ============================================================================
# Four-state reset
# ============================================================================
RESET_RTL ?= rtl

reset-four-state:
	RTL_DIR=$(RESET_RTL) scripts/reset_four_state.sh

reset-four-state-netlist:
	NETLIST=$(FLOW_DIR)/synth.v BUILD_DIR=$(OWN_BUILD)/reset_four_state_netlist scripts/reset_four_state.sh

# An RTL copy whose cfg_rsp_valid flop has lost its reset must fail on that
# output.
reset-four-state-fault:
	@mkdir -p $(OWN_FAULTS_DIR)
	python3 tests/cases/drop_reset.py $(RESET_RTL) $(OWN_FAULTS_DIR)/rtl_no_reset
	! RTL_DIR=$(OWN_FAULTS_DIR)/rtl_no_reset BUILD_DIR=$(OWN_BUILD)/reset_fault \
	  scripts/reset_four_state.sh > $(OWN_FAULTS_DIR)/reset_fault.txt
	@grep -m3 "^unknown\|^RESET FOUR-STATE" $(OWN_FAULTS_DIR)/reset_fault.txt
	@grep -q "^unknown at .*: cfg_rsp_valid" $(OWN_FAULTS_DIR)/reset_fault.txt

# Routed netlist, without the fill, decap and antenna cells
ROUTED_NETLIST ?= $(OWN_BUILD)/routed_netlist.v

routed-netlist:
	@mkdir -p $(dir $(ROUTED_NETLIST))
	CHECK_DB=$(FLOW_DIR)/final.odb NETLIST=$(ROUTED_NETLIST) $(OWN_OPENROAD) scripts/routed_netlist.tcl

reset-four-state-routed: routed-netlist
	NETLIST=$(ROUTED_NETLIST) BUILD_DIR=$(OWN_BUILD)/reset_four_state_routed scripts/reset_four_state.sh

# A routed netlist copy whose cfg_rsp_valid flop and response fill count
# have their reset pins tied high must fail on that output. The count is
# included because the flop alone loads a known zero from the reset count at
# the first clock in reset, and the netlist then passes.
reset-four-state-routed-fault: routed-netlist
	@mkdir -p $(OWN_FAULTS_DIR)
	python3 tests/cases/tie_reset.py $(ROUTED_NETLIST) $(OWN_FAULTS_DIR)/routed_no_reset.v
	! NETLIST=$(OWN_FAULTS_DIR)/routed_no_reset.v BUILD_DIR=$(OWN_BUILD)/reset_routed_fault \
	  scripts/reset_four_state.sh > $(OWN_FAULTS_DIR)/reset_routed_fault.txt
	@grep -m3 "^unknown" $(OWN_FAULTS_DIR)/reset_routed_fault.txt
	@grep "^RESET FOUR-STATE" $(OWN_FAULTS_DIR)/reset_routed_fault.txt
	@grep -q "^unknown at .*: cfg_rsp_valid" $(OWN_FAULTS_DIR)/reset_routed_fault.txt

# ============================================================================
# Clock skew
# ============================================================================
clock-skew:
	CHECK_DB=$(TREE_DB) scripts/clock_skew.sh

# A register clocked through six delay cells must be the latest sink at
# both corners and fail the limit.
clock-skew-fault:
	@mkdir -p $(OWN_FAULTS_DIR)
	CHECK_DB=$(TREE_DB) FAULT_DB=$(OWN_FAULTS_DIR)/delay_sink.odb \
	  $(OWN_OPENROAD) tests/cases/delay_sink.tcl > $(OWN_FAULTS_DIR)/delay_sink.log 2>&1
	! CHECK_DB=$(OWN_FAULTS_DIR)/delay_sink.odb BUILD_DIR=$(OWN_BUILD)/clock_skew_fault \
	  scripts/clock_skew.sh > $(OWN_FAULTS_DIR)/delay_sink.txt
	@cat $(OWN_FAULTS_DIR)/delay_sink.txt
	@test $$(grep -c "latest u_warp_line.tap_state_369_" $(OWN_FAULTS_DIR)/delay_sink.txt) -eq 2

# ============================================================================
# Utilization
# ============================================================================
utilization:
	CHECK_DB=$(PLACED_DB) scripts/utilization.sh

# A start area 3% larger than the recorded one must leave the band of 51.5
# to 52.5%, from anywhere inside it.
utilization-fault:
	@mkdir -p $(OWN_FAULTS_DIR)/utilization
	ln -sf $(abspath $(PLACED_DB)) $(OWN_FAULTS_DIR)/utilization/placed.odb
	awk '{ printf "%.1f\n", $$1 * 1.03 }' $(FLOW_DIR)/start_area.txt > $(OWN_FAULTS_DIR)/utilization/start_area.txt
	! CHECK_DB=$(OWN_FAULTS_DIR)/utilization/placed.odb BUILD_DIR=$(OWN_BUILD)/utilization_fault \
	  scripts/utilization.sh > $(OWN_FAULTS_DIR)/utilization.txt
	@cat $(OWN_FAULTS_DIR)/utilization.txt
	@grep -q "^UTILIZATION FAIL: start" $(OWN_FAULTS_DIR)/utilization.txt

# ============================================================================
# Antenna ratios
# ============================================================================
PYTHON_EXE ?= python3

antenna-strict:
	ANTENNA_GDS=$(FLOW_DIR)/final.gds BUILD_DIR=$(OWN_BUILD)/antenna_strict scripts/antenna_strict.sh

# An inverter input on 300 um of Metal2 and Metal3 must fail above 220, and
# pass once an sg13g2_antennanp is joined to it on Metal1.
antenna-strict-fault:
	@mkdir -p $(OWN_FAULTS_DIR)
	$(PYTHON_EXE) tests/cases/antenna_gds.py $(OWN_FAULTS_DIR)/antenna
	! ANTENNA_GDS=$(OWN_FAULTS_DIR)/antenna/antenna_fault.gds ANTENNA_TOP=antenna_fault \
	  BUILD_DIR=$(OWN_BUILD)/antenna_fault scripts/antenna_strict.sh > $(OWN_FAULTS_DIR)/antenna_fault.txt
	ANTENNA_GDS=$(OWN_FAULTS_DIR)/antenna/antenna_diode.gds ANTENNA_TOP=antenna_diode \
	  BUILD_DIR=$(OWN_BUILD)/antenna_diode scripts/antenna_strict.sh > $(OWN_FAULTS_DIR)/antenna_diode.txt
	@grep -h "^Ant.b_Metal3 \|^ANTENNA" $(OWN_FAULTS_DIR)/antenna_fault.txt $(OWN_FAULTS_DIR)/antenna_diode.txt
	@grep -q "^FAIL Ant.b_Metal3 .* ratio" $(OWN_FAULTS_DIR)/antenna_fault.txt

# ============================================================================
# SRAM output loads
# ============================================================================
# The sign-off command's slow-corner extraction, read against a headroom of
# 15% below each pin's limit
MACRO_LOAD_SPEF ?= build/signoff/meersburg_se/parasitics/slow_1p08V_125C.spef

macro-output-load:
	CHECK_DB=$(FLOW_DIR)/final.odb SPEF=$(MACRO_LOAD_SPEF) $(OWN_OPENROAD) scripts/macro_output_load.tcl

# The first SRAM output net with its capacitance raised eight times must
# fail on its pin.
macro-output-load-fault:
	@mkdir -p $(OWN_FAULTS_DIR)
	python3 tests/cases/raise_macro_load.py $(MACRO_LOAD_SPEF) $(OWN_FAULTS_DIR)/macro_load.spef
	! CHECK_DB=$(FLOW_DIR)/final.odb SPEF=$(OWN_FAULTS_DIR)/macro_load.spef \
	  $(OWN_OPENROAD) scripts/macro_output_load.tcl > $(OWN_FAULTS_DIR)/macro_load.txt
	@head -3 $(OWN_FAULTS_DIR)/macro_load.txt
	@grep -q "^MACRO LOAD FAIL" $(OWN_FAULTS_DIR)/macro_load.txt

# ============================================================================
# Power by clock tree level
# ============================================================================
POWER_TABLE ?= build/signoff/meersburg_se/power/instances.tsv

power-groups:
	CHECK_DB=$(FLOW_DIR)/final.odb POWER_TABLE=$(POWER_TABLE) $(OWN_OPENROAD) scripts/power_groups.tcl

# A table with one line cut short must fail on that line.
power-groups-fault:
	@mkdir -p $(OWN_FAULTS_DIR)
	awk -F'\t' -v OFS='\t' 'NR == 2 { NF = 3 } { print }' $(POWER_TABLE) > $(OWN_FAULTS_DIR)/power_table.tsv
	! CHECK_DB=$(FLOW_DIR)/final.odb POWER_TABLE=$(OWN_FAULTS_DIR)/power_table.tsv \
	  $(OWN_OPENROAD) scripts/power_groups.tcl > $(OWN_FAULTS_DIR)/power_groups.txt
	@grep "^POWER GROUPS" $(OWN_FAULTS_DIR)/power_groups.txt
	@grep -q "^POWER GROUPS FAIL: unparsed line" $(OWN_FAULTS_DIR)/power_groups.txt

# ============================================================================
# Cell counts
# ============================================================================
cell-counts:
	CHECK_DB=$(FLOW_DIR)/final.odb $(OWN_OPENROAD) scripts/cell_counts.tcl
