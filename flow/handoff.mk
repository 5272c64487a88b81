# ============================================================================
# handoff.mk : views of the block for chip integration
# ============================================================================
HANDOFF_DB        ?= $(FLOW_DIR)/final.odb
HANDOFF_GDS       ?= $(FLOW_DIR)/final.gds
HANDOFF_DIR       ?= build/handoff
HANDOFF_FAULT_DIR ?= build/handoff-fault
HANDOFF_SIGNOFF   ?= build/signoff/$(DESIGN_TOP)
HANDOFF_MODES      = func shift
HANDOFF_CORNERS    = slow fast

# The views are read from the database as it stands and never rebuild a
# flow stage, so no target here depends on a file in the flow folder.
HANDOFF_PARASITICS ?= spef
HANDOFF_ENV      = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
                   FLOW_THREADS=2
HANDOFF_OPENROAD = $(HANDOFF_ENV) openroad -no_init -no_splash -exit -threads 2
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_VIEWS    = handoff-gds handoff-lef handoff-netlist handoff-spef \
                   $(addprefix handoff-sdc-,$(HANDOFF_MODES)) \
                   $(addprefix handoff-model-,$(HANDOFF_CORNERS)) handoff-reports

.PHONY: handoff handoff-check handoff-check-fault handoff-pins handoff-summary $(HANDOFF_VIEWS)

# ============================================================================
# Views
# ============================================================================
# Every view is tried, so that one failure does not hide another, and the
# read-back check runs last.
handoff:
	@test -f $(HANDOFF_DB) || { echo "handoff: no database $(HANDOFF_DB)"; exit 1; }
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_LOGS)
	$(MAKE) --no-print-directory -k $(HANDOFF_VIEWS) || touch $(HANDOFF_DIR)/views.failed
	$(MAKE) --no-print-directory handoff-check
	@test ! -f $(HANDOFF_DIR)/views.failed

define handoff_step
	@mkdir -p $(HANDOFF_LOGS)
	@echo "== handoff $(1)"
	@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

handoff-gds:
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(DESIGN_TOP).gds

handoff-lef:
	$(call handoff_step,lef,$(HANDOFF_OPENROAD) $(FLOW_SCRIPTS)/handoff_lef.tcl)

handoff-netlist:
	$(call handoff_step,netlist,$(HANDOFF_OPENROAD) $(FLOW_SCRIPTS)/handoff_netlist.tcl)

handoff-spef:
	$(call handoff_step,spef,$(HANDOFF_OPENROAD) $(FLOW_SCRIPTS)/handoff_spef.tcl)

# HANDOFF_PARASITICS=placement makes the views from wire estimates, to try
# the scripts before routing. The check fails such a hand-off.
HANDOFF_SPEF_STEP = $(if $(filter spef,$(HANDOFF_PARASITICS)),handoff-spef)

$(addprefix handoff-sdc-,$(HANDOFF_MODES)): handoff-sdc-%: $(HANDOFF_SPEF_STEP)
	$(call handoff_step,sdc_$*,HANDOFF_MODE=$* $(HANDOFF_OPENROAD) $(FLOW_SCRIPTS)/handoff_sdc.tcl)

$(addprefix handoff-model-,$(HANDOFF_CORNERS)): handoff-model-%: handoff-sdc-func
	$(call handoff_step,model_$*,HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) $(FLOW_SCRIPTS)/handoff_model.tcl)

# ============================================================================
# Reports
# ============================================================================
# The flow's timing report lies beside its database. The rule report is
# made afresh on the database, so that it matches the views. The sign-off
# command's reports are taken only from a whole run.
HANDOFF_TIMING = $(HANDOFF_DB:.odb=_timing.txt)

handoff-reports:
	@mkdir -p $(HANDOFF_DIR)/reports
	cp $(HANDOFF_TIMING) $(HANDOFF_DIR)/reports/timing_flow.txt
	-CHECK_DB=$(HANDOFF_DB) $(HANDOFF_OPENROAD) scripts/rule_report.tcl > $(HANDOFF_DIR)/reports/rules.txt 2>&1
	scripts/handoff_signoff.sh $(HANDOFF_SIGNOFF) $(HANDOFF_DIR)/reports/signoff

# ============================================================================
# Read-back
# ============================================================================
handoff-check:
	scripts/handoff_check.sh $(HANDOFF_DIR)

# A copy of the views with the LEF cut in half and the fast SPEF removed
# must fail on those two lines. The models fail with the LEF, because they
# are read on a chip that holds the abstract.
handoff-check-fault:
	@test -d $(HANDOFF_DIR) || { echo "handoff-check-fault: no views in $(HANDOFF_DIR) (make handoff)"; exit 1; }
	rm -rf $(HANDOFF_FAULT_DIR)
	cp -r $(HANDOFF_DIR) $(HANDOFF_FAULT_DIR)
	tests/cases/handoff_fault.sh $(HANDOFF_FAULT_DIR)
	! scripts/handoff_check.sh $(HANDOFF_FAULT_DIR) > $(HANDOFF_FAULT_DIR)/check.txt
	@cat $(HANDOFF_FAULT_DIR)/check.txt
	@grep -q "^lef  *FAIL" $(HANDOFF_FAULT_DIR)/check.txt
	@grep -q "^spef fast  *FAIL" $(HANDOFF_FAULT_DIR)/check.txt

# ============================================================================
# Pin table of the integration notes
# ============================================================================
handoff-pins:
	@CHECK_DB=$(HANDOFF_DB) openroad -no_init -no_splash -exit -threads 2 scripts/handoff_pins.tcl

# ============================================================================
# Model tables of the integration notes (section 12)
# ============================================================================
handoff-summary:
	@python3 scripts/liberty_summary.py $(HANDOFF_DIR)/$(DESIGN_TOP)_slow.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_fast.lib
