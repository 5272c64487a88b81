# ============================================================================
# flow.mk : synthesis through detailed placement
# ============================================================================
DESIGN_TOP     ?= meersburg_se
FLOW_DIR       ?= build/flow
FLOW_SCRIPTS   ?= flow
FLOW_SDC       ?= constraints/meersburg_se.sdc
FLOW_THREADS   ?= 8
CORE_PERIOD_NS ?= 8.68
PDK_ROOT       ?= /opt/pdk

# Sources as design.json lists them, else every file in rtl/
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(wildcard rtl/*.sv))

export DESIGN_TOP FLOW_DIR FLOW_SCRIPTS FLOW_SDC FLOW_THREADS CORE_PERIOD_NS PDK_ROOT RTL_FILES

OPENROAD  = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
FLOW_LOGS = $(FLOW_DIR)/logs
COMMON    = $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SDC)

# Runs a stage script, keeps its log and notes the elapsed time.
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	$(OPENROAD) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt
endef

.PHONY: synth floorplan scan pins grid global stitch repair place timing picture \
        rules rule-fault check-floorplan check-floorplan-fault early flow-clean

# ============================================================================
# Synthesis
# ============================================================================
synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.v: $(RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl
	@mkdir -p $(FLOW_LOGS)
	@echo "== synth"
	@start=$$(date +%s); \
	yosys -c $(FLOW_SCRIPTS)/synth.tcl > $(FLOW_LOGS)/synth.log 2>&1 || { tail -20 $(FLOW_LOGS)/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt
	@grep -E "cells$$|Chip area" $(FLOW_DIR)/synth_stat.txt

# ============================================================================
# Placement stages
# ============================================================================
floorplan: $(FLOW_DIR)/1_floorplan.odb
scan:      $(FLOW_DIR)/2_scan.odb
pins:      $(FLOW_DIR)/3_pins.odb
grid:      $(FLOW_DIR)/4_grid.odb
global:    $(FLOW_DIR)/5_global.odb
stitch:    $(FLOW_DIR)/6_stitch.odb
repair:    $(FLOW_DIR)/7_repair.odb
place:     $(FLOW_DIR)/8_place.odb

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/synth.v $(FLOW_SCRIPTS)/floorplan.tcl $(COMMON)
	$(call run_stage,floorplan)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/1_floorplan.odb $(FLOW_SCRIPTS)/scan.tcl $(COMMON)
	$(call run_stage,scan)

$(FLOW_DIR)/3_pins.odb: $(FLOW_DIR)/2_scan.odb $(FLOW_SCRIPTS)/pins.tcl $(COMMON)
	$(call run_stage,pins)

$(FLOW_DIR)/4_grid.odb: $(FLOW_DIR)/3_pins.odb $(FLOW_SCRIPTS)/grid.tcl $(FLOW_SCRIPTS)/tracks.tcl $(COMMON)
	$(call run_stage,grid)

$(FLOW_DIR)/5_global.odb: $(FLOW_DIR)/4_grid.odb $(FLOW_SCRIPTS)/global.tcl $(FLOW_SCRIPTS)/padding.tcl $(COMMON)
	$(call run_stage,global)

$(FLOW_DIR)/6_stitch.odb: $(FLOW_DIR)/5_global.odb $(FLOW_SCRIPTS)/stitch.tcl $(COMMON)
	$(call run_stage,stitch)

$(FLOW_DIR)/7_repair.odb: $(FLOW_DIR)/6_stitch.odb $(FLOW_SCRIPTS)/repair.tcl $(COMMON)
	$(call run_stage,repair)

$(FLOW_DIR)/8_place.odb: $(FLOW_DIR)/7_repair.odb $(FLOW_SCRIPTS)/detail.tcl $(FLOW_SCRIPTS)/padding.tcl $(COMMON)
	$(call run_stage,detail)
	@sed -n '/^== timing/,$$p' $(FLOW_LOGS)/detail.log | head -20

timing: $(FLOW_DIR)/8_place.odb
	@cat $(FLOW_DIR)/8_place_timing.txt

# The picture is drawn off screen.
picture: $(FLOW_DIR)/8_place.odb
	PICTURE=$(abspath $(FLOW_DIR))/8_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(FLOW_SCRIPTS)/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

# ============================================================================
# Checks
# ============================================================================
rules: $(FLOW_DIR)/4_grid.odb
	CHECK_DB=$(FLOW_DIR)/4_grid.odb $(OPENROAD) scripts/rule_report.tcl | tee $(FLOW_DIR)/4_grid_rules.txt
	@grep -q "^RULES PASS" $(FLOW_DIR)/4_grid_rules.txt

# A via planted on a reserved track of a copy of the grid must fail rule 3.
rule-fault: $(FLOW_DIR)/4_grid.odb
	CHECK_DB=$(FLOW_DIR)/4_grid.odb FAULT_DB=$(FLOW_DIR)/rule_fault.odb \
	  $(OPENROAD) tests/cases/plant_reserved_via.tcl > $(FLOW_LOGS)/rule_fault.log 2>&1
	! CHECK_DB=$(FLOW_DIR)/rule_fault.odb $(OPENROAD) scripts/rule_report.tcl > $(FLOW_DIR)/rule_fault.txt
	@grep "^rule 3" $(FLOW_DIR)/rule_fault.txt
	@grep -q "^rule 3 .* [1-9][0-9]* violation" $(FLOW_DIR)/rule_fault.txt

check-floorplan: $(FLOW_DIR)/8_place.odb
	CHECK_DB=$(FLOW_DIR)/8_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# A copy with a macro turned over must fail the floorplan check.
check-floorplan-fault: $(FLOW_DIR)/8_place.odb
	CHECK_DB=$(FLOW_DIR)/8_place.odb FAULT_DB=$(FLOW_DIR)/floorplan_fault.odb \
	  $(OPENROAD) tests/cases/turn_macro.tcl > $(FLOW_LOGS)/floorplan_fault.log 2>&1
	! CHECK_DB=$(FLOW_DIR)/floorplan_fault.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/floorplan_fault.txt
	@grep "^FAIL orientation" $(FLOW_DIR)/floorplan_fault.txt

early: $(FLOW_DIR)/8_place.odb
	signoff run signoff/meersburg_se.toml --early $(FLOW_DIR)/8_place.odb

flow-clean:
	rm -f $(FLOW_DIR)/*.odb $(FLOW_DIR)/synth.v
