# ============================================================================
# checks.mk : project checks on release 1.3's ECO database
# ============================================================================
ECO_DIR         ?= build/eco
ECO_TREE        ?= $(ECO_DIR)/tree
ECO_DB           = $(ECO_DIR)/final.odb
ECO_SIGNOFF     ?= build/signoff/meersburg_se_eco1
ECO_OWN_BUILD   ?= build/ownchecks-eco1
ECO_FAULTS_DIR   = $(ECO_OWN_BUILD)/faults

# The ECO adds no flop and moves no macro, so release 1.2's chain list and
# start area stand for it. Both must be named, because the scripts look for
# them beside the database otherwise.
ECO_SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
ECO_START_AREA  ?= $(FLOW_DIR)/start_area.txt

ECO_OWN_CHECKS   = eco-antenna-strict eco-scan-shift eco-reset-four-state eco-reset-four-state-netlist \
                   eco-reset-four-state-routed eco-clock-skew eco-utilization eco-macro-output-load \
                   eco-power-groups eco-final-rules eco-final-floorplan eco-cell-counts

.PHONY: eco-own-checks eco-own-faults $(ECO_OWN_CHECKS) eco-routed-netlist \
        eco-signoff-match eco-signoff-match-fault

# Every check runs on two threads, three at a time, and runs even when
# another fails. Any failure fails the target.
eco-own-checks:
	$(MAKE) --no-print-directory -k -j 3 $(ECO_OWN_CHECKS)

eco-own-faults: eco-signoff-match-fault

# ============================================================================
# Scan and four-state reset
# ============================================================================
eco-scan-shift:
	CHECK_DB=$(ECO_DB) SCAN_CHAINS=$(ECO_SCAN_CHAINS) BUILD_DIR=$(ECO_OWN_BUILD)/scan_shift \
	  scripts/scan_shift.sh

# The tree is built again whenever a patch has changed. The script takes
# the file names from design.json and the files from the tree, so a file
# that the ECO adds must be listed there as well.
eco-reset-four-state: eco-tree
	RTL_DIR=$(ECO_TREE)/rtl BUILD_DIR=$(ECO_OWN_BUILD)/reset_four_state scripts/reset_four_state.sh

eco-reset-four-state-netlist:
	NETLIST=$(ECO_DIR)/synth.v BUILD_DIR=$(ECO_OWN_BUILD)/reset_four_state_netlist \
	  scripts/reset_four_state.sh

# The old netlist is removed first, so that a failed write is never
# simulated in its place.
eco-routed-netlist:
	@mkdir -p $(ECO_OWN_BUILD)
	rm -f $(ECO_OWN_BUILD)/routed_netlist.v
	CHECK_DB=$(ECO_DB) NETLIST=$(ECO_OWN_BUILD)/routed_netlist.v $(OWN_OPENROAD) scripts/routed_netlist.tcl

eco-reset-four-state-routed: eco-routed-netlist
	NETLIST=$(ECO_OWN_BUILD)/routed_netlist.v BUILD_DIR=$(ECO_OWN_BUILD)/reset_four_state_routed \
	  scripts/reset_four_state.sh

# ============================================================================
# Clock, area and antennas
# ============================================================================
eco-clock-skew:
	CHECK_DB=$(ECO_DB) BUILD_DIR=$(ECO_OWN_BUILD)/clock_skew scripts/clock_skew.sh

# Only the start figure is judged. The placed figure is read from the
# routed database here, so it includes the cells that the clock tree,
# hold, antenna and ECO stages added.
eco-utilization:
	CHECK_DB=$(ECO_DB) START_AREA=$(ECO_START_AREA) SCAN_CHAINS=$(ECO_SCAN_CHAINS) \
	  BUILD_DIR=$(ECO_OWN_BUILD)/utilization scripts/utilization.sh

eco-antenna-strict:
	ANTENNA_GDS=$(ECO_DIR)/final.gds BUILD_DIR=$(ECO_OWN_BUILD)/antenna_strict scripts/antenna_strict.sh

# ============================================================================
# Sign-off outputs
# ============================================================================
# The SPEF and the power table are read only when the database is an
# input of the sign-off run, because the outputs of a run made before the
# last ECO stage would otherwise pass unnoticed. The run's report.json
# holds the SHA-256 of every input, and a run still in progress has none.
eco-signoff-match:
	@test -f $(ECO_DB) || { echo "ECO SIGNOFF FAIL: no $(ECO_DB)"; exit 1; }
	@test -f $(ECO_SIGNOFF)/report.json || { echo "ECO SIGNOFF FAIL: no $(ECO_SIGNOFF)/report.json"; exit 1; }
	@hash=$$(sha256sum < $(ECO_DB) | cut -d' ' -f1); \
	if [ $${#hash} -eq 64 ] && grep -q "\"$$hash\"" $(ECO_SIGNOFF)/report.json; then \
	  echo "ECO SIGNOFF PASS: $(ECO_DB) is an input of $(ECO_SIGNOFF)"; \
	else \
	  echo "ECO SIGNOFF FAIL: $(ECO_DB) (sha256 $$hash) not read by $(ECO_SIGNOFF)"; exit 1; \
	fi

eco-macro-output-load: eco-signoff-match
	@mkdir -p $(ECO_OWN_BUILD)
	CHECK_DB=$(ECO_DB) SPEF=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  $(OWN_OPENROAD) scripts/macro_output_load.tcl | tee $(ECO_OWN_BUILD)/macro_output_load.txt
	@grep -q "^MACRO LOAD PASS" $(ECO_OWN_BUILD)/macro_output_load.txt

# setup.tcl sets the thread count from FLOW_THREADS.
eco-power-groups: eco-signoff-match
	@mkdir -p $(ECO_OWN_BUILD)
	CHECK_DB=$(ECO_DB) POWER_TABLE=$(ECO_SIGNOFF)/power/instances.tsv FLOW_THREADS=2 \
	  $(OWN_OPENROAD) scripts/power_groups.tcl | tee $(ECO_OWN_BUILD)/power_groups.txt
	@grep -q "^POWER GROUPS PASS" $(ECO_OWN_BUILD)/power_groups.txt

# ============================================================================
# Rules, floorplan and cell counts
# ============================================================================
eco-final-rules:
	@mkdir -p $(ECO_OWN_BUILD)
	CHECK_DB=$(ECO_DB) $(OWN_OPENROAD) scripts/rule_report.tcl | tee $(ECO_OWN_BUILD)/final_rules.txt
	@grep -q "^RULES PASS" $(ECO_OWN_BUILD)/final_rules.txt

eco-final-floorplan:
	@mkdir -p $(ECO_OWN_BUILD)
	CHECK_DB=$(ECO_DB) START_AREA=$(ECO_START_AREA) SCAN_CHAINS=$(ECO_SCAN_CHAINS) \
	  $(OWN_OPENROAD) scripts/check_floorplan.tcl | tee $(ECO_OWN_BUILD)/final_floorplan.txt
	@grep -q "^FLOORPLAN PASS" $(ECO_OWN_BUILD)/final_floorplan.txt

# The counts carry no verdict, so the total line is taken as proof that
# the script ran to its end.
eco-cell-counts:
	@mkdir -p $(ECO_OWN_BUILD)
	CHECK_DB=$(ECO_DB) $(OWN_OPENROAD) scripts/cell_counts.tcl | tee $(ECO_OWN_BUILD)/cell_counts.txt
	@grep -q "^total, no fill " $(ECO_OWN_BUILD)/cell_counts.txt

# ============================================================================
# Planted fault
# ============================================================================
# A copy of the run's report.json with the database's hash altered must
# fail the match.
eco-signoff-match-fault: eco-signoff-match
	@mkdir -p $(ECO_FAULTS_DIR)/signoff
	hash=$$(sha256sum < $(ECO_DB) | cut -d' ' -f1); \
	  sed "s/$$hash/$$(echo $$hash | tr 0-9a-f 1-9a-f0)/" $(ECO_SIGNOFF)/report.json \
	  > $(ECO_FAULTS_DIR)/signoff/report.json
	! $(MAKE) --no-print-directory eco-signoff-match ECO_SIGNOFF=$(ECO_FAULTS_DIR)/signoff \
	  > $(ECO_FAULTS_DIR)/signoff_match.txt 2>&1
	@grep "^ECO SIGNOFF" $(ECO_FAULTS_DIR)/signoff_match.txt
	@grep -q "^ECO SIGNOFF FAIL: .* not read by $(ECO_FAULTS_DIR)/signoff" $(ECO_FAULTS_DIR)/signoff_match.txt
