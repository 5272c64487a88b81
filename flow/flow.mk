# ============================================================================
# flow.mk : synthesis through GDS and sign-off
# ============================================================================
DESIGN_TOP     ?= meersburg_se
FLOW_DIR       ?= build/flow
FLOW_SCRIPTS   ?= flow
FLOW_SDC       ?= constraints/meersburg_se.sdc
FLOW_THREADS   ?= 8
CORE_PERIOD_NS ?= 8.68
PDK_ROOT       ?= /opt/pdk
PYTHON_EXE     ?= python3
RCX_RULES      ?= /opt/orfs/flow/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Sources as design.json lists them, else every file in rtl/
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"),$(wildcard rtl/*.sv))

export DESIGN_TOP FLOW_DIR FLOW_SCRIPTS FLOW_SDC FLOW_THREADS CORE_PERIOD_NS PDK_ROOT RTL_FILES RCX_RULES

OPENROAD  = openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
FLOW_LOGS = $(FLOW_DIR)/logs
COMMON    = $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SDC)
MACROS    = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
export MACROS

# ============================================================================
# Content stamps
# ============================================================================
# A stage reruns only when the content of its inputs changes. Its stamp
# (the output's name with .stamp) holds a hash of its own files and of the
# stamp of the stage before it. When the hash is unchanged, the recipe only
# touches the output, so a fresh checkout with newer file dates costs nothing.
#   $(1) stage name for the log, $(2) command, $(3) files that the hash
#   covers, $(4) settings that it covers
define stamped
	@mkdir -p $(FLOW_LOGS)
	@hash=$$( { cat $(3); echo "$(4)"; } | sha1sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ "$$(cat $@.stamp 2>/dev/null)" = "$$hash" ]; then \
	  touch $@; echo "== $(1) unchanged"; exit 0; \
	fi; \
	echo "== $(1)"; \
	start=$$(date +%s); \
	$(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -20 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	echo "$$hash" > $@.stamp; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_LOGS)/times.txt
endef

# An OpenROAD stage: $(1) script name, $(2) output, $(3) upstream output,
# $(4) further scripts. The hash covers the script, setup and SDC, the
# further scripts and the upstream stamp.
define stage
$(2): $(3) $(FLOW_SCRIPTS)/$(1).tcl $(COMMON) $(4)
	$$(call stamped,$(1),$$(OPENROAD) $(FLOW_SCRIPTS)/$(1).tcl,$(FLOW_SCRIPTS)/$(1).tcl $(COMMON) $(4) $(3).stamp)
endef

.PHONY: synth floorplan scan pins grid global stitch repair place cts resize groute trunk route hold eco final gds \
        hold timing picture rules rule-fault check-floorplan check-floorplan-fault early flow-clean \
        floorplan-fault-turn floorplan-fault-gap floorplan-fault-sliver floorplan-fault-keep-out \
        floorplan-fault-pin-edge floorplan-fault-pin-layer floorplan-fault-chain floorplan-fault-wire \
        floorplan-fault-portal floorplan-fault-edge floorplan-fault-die floorplan-fault-core \
        route-more trunk-first trunk-lift unit-area violation-picture route-picture congestion-picture final-rules final-floorplan signoff

# ============================================================================
# Synthesis
# ============================================================================
synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.v: $(RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl
	$(call stamped,synth,yosys -c $(FLOW_SCRIPTS)/synth.tcl,$(RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl,$(CORE_PERIOD_NS) $(RTL_FILES))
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

$(eval $(call stage,floorplan,$(FLOW_DIR)/1_floorplan.odb,$(FLOW_DIR)/synth.v))
$(eval $(call stage,scan,$(FLOW_DIR)/2_scan.odb,$(FLOW_DIR)/1_floorplan.odb))
$(eval $(call stage,pins,$(FLOW_DIR)/3_pins.odb,$(FLOW_DIR)/2_scan.odb))
$(eval $(call stage,grid,$(FLOW_DIR)/4_grid.odb,$(FLOW_DIR)/3_pins.odb,$(FLOW_SCRIPTS)/tracks.tcl))
$(eval $(call stage,global,$(FLOW_DIR)/5_global.odb,$(FLOW_DIR)/4_grid.odb,$(FLOW_SCRIPTS)/padding.tcl))
$(eval $(call stage,stitch,$(FLOW_DIR)/6_stitch.odb,$(FLOW_DIR)/5_global.odb))
$(eval $(call stage,repair,$(FLOW_DIR)/7_repair.odb,$(FLOW_DIR)/6_stitch.odb,$(FLOW_SCRIPTS)/groups.tcl))
$(eval $(call stage,detail,$(FLOW_DIR)/8_place.odb,$(FLOW_DIR)/7_repair.odb,$(FLOW_SCRIPTS)/padding.tcl))

timing: $(FLOW_DIR)/8_place.odb
	@cat $(FLOW_DIR)/8_place_timing.txt

# The picture is drawn off screen.
picture: $(FLOW_DIR)/8_place.odb
	PICTURE=$(abspath $(FLOW_DIR))/8_place.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(FLOW_SCRIPTS)/picture.tcl > $(FLOW_LOGS)/picture.log 2>&1

# ============================================================================
# Clock tree and routing stages
# ============================================================================
cts:    $(FLOW_DIR)/9_cts.odb
resize: $(FLOW_DIR)/10_resize.odb
groute: $(FLOW_DIR)/11_groute.odb
route:  $(FLOW_DIR)/12_route.odb
hold:   $(FLOW_DIR)/12_hold.odb
eco:    $(FLOW_DIR)/13_eco.odb
final:  $(FLOW_DIR)/final.odb
gds:    $(FLOW_DIR)/final.gds
trunk:  $(FLOW_DIR)/11_trunk.odb

CLOCK_SCRIPTS = $(FLOW_SCRIPTS)/padding.tcl $(FLOW_SCRIPTS)/clock_nets.tcl

$(eval $(call stage,cts,$(FLOW_DIR)/9_cts.odb,$(FLOW_DIR)/8_place.odb,$(CLOCK_SCRIPTS) $(FLOW_SCRIPTS)/groups.tcl))
$(eval $(call stage,resize,$(FLOW_DIR)/10_resize.odb,$(FLOW_DIR)/9_cts.odb,$(CLOCK_SCRIPTS)))
$(eval $(call stage,groute,$(FLOW_DIR)/11_groute.odb,$(FLOW_DIR)/10_resize.odb,$(CLOCK_SCRIPTS) $(FLOW_SCRIPTS)/route_layers.tcl $(FLOW_SCRIPTS)/macro_diodes.tcl))
# The trunk nets are drawn on Metal4 and Metal5 by a script of their own,
# with a via stack on each clock cell pin (section 10.6 of the
# specification), before the detailed router takes the other nets.
$(FLOW_DIR)/11_trunk.odb: $(FLOW_DIR)/11_groute.odb $(FLOW_SCRIPTS)/trunk_route.py
	$(call stamped,trunk,openroad -python -no_splash $(FLOW_SCRIPTS)/trunk_route.py,$(FLOW_SCRIPTS)/trunk_route.py $(FLOW_DIR)/11_groute.odb.stamp)

# ROUTE_PASSES cuts the detailed router's passes (64 by default) and is
# part of the stage's hash, so a short route is never taken for a full one.
# The router has a thread count of its own, also in the hash, because its
# result changes with the count.
ROUTE_PASSES  ?= 64
ROUTE_THREADS ?= 11
export ROUTE_PASSES
ROUTE_OPENROAD = FLOW_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
$(FLOW_DIR)/12_route.odb: $(FLOW_DIR)/11_trunk.odb $(FLOW_SCRIPTS)/route.tcl $(COMMON) $(FLOW_SCRIPTS)/route_layers.tcl $(FLOW_SCRIPTS)/trunk_keepout.tcl
	$(call stamped,route,$(ROUTE_OPENROAD) $(FLOW_SCRIPTS)/route.tcl,$(FLOW_SCRIPTS)/route.tcl $(COMMON) $(FLOW_SCRIPTS)/route_layers.tcl $(FLOW_SCRIPTS)/trunk_keepout.tcl $(FLOW_DIR)/11_trunk.odb.stamp,passes $(ROUTE_PASSES) threads $(ROUTE_THREADS))
# The hold stage repairs hold on the routed database's own extraction and
# routes the nets of its new cells (flow/hold.tcl).
# Its parasitics come from an extraction in a session of its own.
$(FLOW_DIR)/12_route.spef: $(FLOW_DIR)/12_route.odb $(FLOW_SCRIPTS)/hold_extract.tcl $(COMMON)
	$(call stamped,hold_extract,$(OPENROAD) $(FLOW_SCRIPTS)/hold_extract.tcl,$(FLOW_SCRIPTS)/hold_extract.tcl $(COMMON) $(FLOW_DIR)/12_route.odb.stamp)
$(FLOW_DIR)/12_hold.odb: $(FLOW_DIR)/12_route.spef $(FLOW_SCRIPTS)/hold.tcl $(COMMON) $(CLOCK_SCRIPTS) $(FLOW_SCRIPTS)/route_layers.tcl $(FLOW_SCRIPTS)/trunk_keepout.tcl
	$(call stamped,hold,$(ROUTE_OPENROAD) $(FLOW_SCRIPTS)/hold.tcl,$(FLOW_SCRIPTS)/hold.tcl $(COMMON) $(CLOCK_SCRIPTS) $(FLOW_SCRIPTS)/route_layers.tcl $(FLOW_SCRIPTS)/trunk_keepout.tcl $(FLOW_DIR)/12_route.spef.stamp,passes $(ROUTE_PASSES) threads $(ROUTE_THREADS))
# The ECO stage repairs slew, capacitance and antennas on the routed
# database and routes the touched nets again, on the router's thread count.
$(FLOW_DIR)/13_eco.odb: $(FLOW_DIR)/12_hold.odb $(FLOW_SCRIPTS)/eco.tcl $(COMMON) $(CLOCK_SCRIPTS) $(FLOW_SCRIPTS)/route_layers.tcl $(FLOW_SCRIPTS)/trunk_keepout.tcl $(FLOW_SCRIPTS)/trunk_wires.tcl
	$(call stamped,eco,$(ROUTE_OPENROAD) $(FLOW_SCRIPTS)/eco.tcl,$(FLOW_SCRIPTS)/eco.tcl $(COMMON) $(CLOCK_SCRIPTS) $(FLOW_SCRIPTS)/route_layers.tcl $(FLOW_SCRIPTS)/trunk_keepout.tcl $(FLOW_SCRIPTS)/trunk_wires.tcl $(FLOW_DIR)/12_hold.odb.stamp,passes $(ROUTE_PASSES) threads $(ROUTE_THREADS))
$(eval $(call stage,final,$(FLOW_DIR)/final.odb,$(FLOW_DIR)/13_eco.odb,$(FLOW_SCRIPTS)/clock_nets.tcl))

# KLayout streams the final DEF with the kit's layer map and cell layouts.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_SCRIPTS)/stream.py
	$(call stamped,stream,$(PYTHON_EXE) $(FLOW_SCRIPTS)/stream.py,$(FLOW_SCRIPTS)/stream.py $(FLOW_DIR)/final.odb.stamp)

# Trunk nets alone on the global-routed database, with guides of their own
# on Metal4 and Metal5, and the rule report of that database (a trial of
# rule 1, runs/rule1-trunk-first.rst). Nothing in the flow reads it.
trunk-first: $(FLOW_DIR)/11_groute.odb
	$(OPENROAD) $(FLOW_SCRIPTS)/trunk_guides.tcl > $(FLOW_LOGS)/trunk_guides.log 2>&1
	FLOW_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  $(FLOW_SCRIPTS)/trunk_first.tcl > $(FLOW_LOGS)/trunk_first.log 2>&1
	CHECK_DB=$(FLOW_DIR)/12_trunk_first.odb $(OPENROAD) scripts/rule_report.tcl > $(FLOW_DIR)/trunk_first_rules.txt || true
	@grep -A4 "^rule 1" $(FLOW_DIR)/trunk_first_rules.txt

# The trunk-first database with every trunk wire on Metal2 and Metal3 drawn
# again on Metal4, and its rule report (runs/rule1-trunk-first.rst).
trunk-lift:
	@test -f $(FLOW_DIR)/12_trunk_first.odb || { echo "trunk-lift: no 12_trunk_first.odb (make trunk-first)"; exit 1; }
	$(OPENROAD) $(FLOW_SCRIPTS)/trunk_lift.tcl > $(FLOW_LOGS)/trunk_lift.log 2>&1
	CHECK_DB=$(FLOW_DIR)/12_trunk_lift.odb $(OPENROAD) scripts/rule_report.tcl > $(FLOW_DIR)/trunk_lift_rules.txt || true
	@grep -A4 "^rule 1" $(FLOW_DIR)/trunk_lift_rules.txt

# Cell area by unit and arm and the nets through the lower portal, from the
# resized database unless AREA_DB names another
AREA_DB ?= $(FLOW_DIR)/10_resize.odb

unit-area:
	AREA_DB=$(AREA_DB) $(OPENROAD) $(FLOW_SCRIPTS)/unit_area.tcl

# Further passes from a short route, into a database of its own.
# ROUTE_PASSES must name the short route's own count.
ROUTE_MORE_PASSES ?= 2

route-more: $(FLOW_DIR)/12_route.odb
	ROUTE_MORE_PASSES=$(ROUTE_MORE_PASSES) $(OPENROAD) $(FLOW_SCRIPTS)/route_more.tcl > $(FLOW_LOGS)/route_more.log 2>&1

route-picture: $(FLOW_DIR)/final.odb
	PICTURE=$(abspath $(FLOW_DIR))/final.png PICTURE_DB=$(FLOW_DIR)/final.odb QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(FLOW_SCRIPTS)/picture.tcl > $(FLOW_LOGS)/route_picture.log 2>&1

# Router violations of the last pass in 20 um squares
violation-picture: $(FLOW_DIR)/12_route.odb
	python3 $(FLOW_SCRIPTS)/drc_map.py $(FLOW_DIR)/12_route_drc.rpt $(FLOW_DIR)/violations.csv 20 > $(FLOW_DIR)/violations.txt
	python3 $(FLOW_SCRIPTS)/heatmap.py $(FLOW_DIR)/violations.csv $(FLOW_DIR)/violations.png

# Congestion of a fresh global route over the resized placement
congestion-picture: $(FLOW_DIR)/10_resize.odb
	HEATMAP_CSV=$(abspath $(FLOW_DIR))/congestion.csv QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads $(FLOW_THREADS) $(FLOW_SCRIPTS)/congestion.tcl \
	  > $(FLOW_LOGS)/congestion.log 2>&1
	python3 $(FLOW_SCRIPTS)/heatmap.py $(FLOW_DIR)/congestion.csv $(FLOW_DIR)/congestion.png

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

# Every fault is planted on a copy of the placed database, which must fail
# the floorplan check on the line that FAULT_LINE matches. The copies read
# the start area and the chain list of the flow.
FLOORPLAN_FAULT_DIR ?= build/ownchecks/floorplan
FLOORPLAN_FAULTS     = floorplan-fault-turn floorplan-fault-gap floorplan-fault-sliver floorplan-fault-keep-out \
                       floorplan-fault-pin-edge floorplan-fault-pin-layer floorplan-fault-chain floorplan-fault-wire \
                       floorplan-fault-portal floorplan-fault-edge floorplan-fault-die floorplan-fault-core

check-floorplan-fault: $(FLOORPLAN_FAULTS)

floorplan-fault-turn:      FAULT_CASE    = tests/cases/turn_macro.tcl
floorplan-fault-turn:      FAULT_LINE    = orientation .*weight4 R0
floorplan-fault-gap:       FAULT_SETTING = PLANT_AT=gap
floorplan-fault-gap:       FAULT_CASE    = tests/cases/plant_cell.tcl
floorplan-fault-gap:       FAULT_LINE    = gaps .*planted_gap weight0-weight1
floorplan-fault-sliver:    FAULT_SETTING = PLANT_AT=sliver
floorplan-fault-sliver:    FAULT_CASE    = tests/cases/plant_cell.tcl
floorplan-fault-sliver:    FAULT_LINE    = slivers .*planted_sliver beside weight4
floorplan-fault-keep-out:  FAULT_SETTING = PLANT_AT=keep_out
floorplan-fault-keep-out:  FAULT_CASE    = tests/cases/plant_cell.tcl
floorplan-fault-keep-out:  FAULT_LINE    = keep_outs .*planted_keep_out
floorplan-fault-pin-edge:  FAULT_SETTING = PIN_FAULT=edge
floorplan-fault-pin-edge:  FAULT_CASE    = tests/cases/move_pin.tcl
floorplan-fault-pin-edge:  FAULT_LINE    = pin_edges .*cfg_req_valid at
floorplan-fault-pin-layer: FAULT_SETTING = PIN_FAULT=layer
floorplan-fault-pin-layer: FAULT_CASE    = tests/cases/move_pin.tcl
floorplan-fault-pin-layer: FAULT_LINE    = pin_layers .*cfg_req_valid on Metal2
floorplan-fault-chain:     FAULT_SETTING = SCAN_FAULT=break
floorplan-fault-chain:     FAULT_CASE    = tests/cases/scan_fault.tcl
floorplan-fault-chain:     FAULT_LINE    = scan_chains .*chain 3 leaves the list
floorplan-fault-wire:      FAULT_CASE    = tests/cases/plant_wire.tcl
floorplan-fault-wire:      FAULT_LINE    = route_layers .*core_rst_n on TopMetal1
floorplan-fault-portal:    FAULT_SETTING = MACRO_SHIFT=portal
floorplan-fault-portal:    FAULT_CASE    = tests/cases/shift_macro.tcl
floorplan-fault-portal:    FAULT_LINE    = macro_rows .*weight1 to weight2 86.00
floorplan-fault-edge:      FAULT_SETTING = MACRO_SHIFT=edge
floorplan-fault-edge:      FAULT_CASE    = tests/cases/shift_macro.tcl
floorplan-fault-edge:      FAULT_LINE    = macro_edges .*weight5 11.89 from its edge
floorplan-fault-die:       FAULT_SETTING = OUTLINE_FAULT=die
floorplan-fault-die:       FAULT_CASE    = tests/cases/square_outline.tcl
floorplan-fault-die:       FAULT_LINE    = outline .*4 corners
floorplan-fault-core:      FAULT_SETTING = OUTLINE_FAULT=core
floorplan-fault-core:      FAULT_CASE    = tests/cases/square_outline.tcl
floorplan-fault-core:      FAULT_LINE    = core .*core not the inset L

$(FLOORPLAN_FAULTS): floorplan-fault-%: $(FLOW_DIR)/8_place.odb
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	CHECK_DB=$(FLOW_DIR)/8_place.odb FAULT_DB=$(FLOORPLAN_FAULT_DIR)/$*.odb \
	  $(FAULT_SETTING) $(OPENROAD) $(FAULT_CASE) > $(FLOORPLAN_FAULT_DIR)/$*.log 2>&1
	! CHECK_DB=$(FLOORPLAN_FAULT_DIR)/$*.odb START_AREA=$(FLOW_DIR)/start_area.txt \
	  SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt $(OPENROAD) scripts/check_floorplan.tcl > $(FLOORPLAN_FAULT_DIR)/$*.txt
	@grep "^FAIL" $(FLOORPLAN_FAULT_DIR)/$*.txt
	@grep -q "^FAIL $(FAULT_LINE)" $(FLOORPLAN_FAULT_DIR)/$*.txt

early: $(FLOW_DIR)/8_place.odb
	signoff run signoff/meersburg_se.toml --early $(FLOW_DIR)/8_place.odb

final-rules: $(FLOW_DIR)/final.odb
	CHECK_DB=$(FLOW_DIR)/final.odb $(OPENROAD) scripts/rule_report.tcl | tee $(FLOW_DIR)/final_rules.txt
	@grep -q "^RULES PASS" $(FLOW_DIR)/final_rules.txt

final-floorplan: $(FLOW_DIR)/final.odb
	CHECK_DB=$(FLOW_DIR)/final.odb $(OPENROAD) scripts/check_floorplan.tcl

# ============================================================================
# Sign-off
# ============================================================================
# The project's own checks on the final layout, as make targets. Others add
# theirs with OWN_CHECKS += target.
OWN_CHECKS += final-rules final-floorplan

# The own checks run even when sign-off fails, and either failure fails the
# target. The sign-off command stands on a line of its own, so that make -n
# does not run it along with the recursive make.
signoff: $(FLOW_DIR)/final.gds
	@rm -f $(FLOW_DIR)/signoff.failed
	signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) || touch $(FLOW_DIR)/signoff.failed
	$(MAKE) --no-print-directory -k $(OWN_CHECKS)
	@test ! -f $(FLOW_DIR)/signoff.failed

flow-clean:
	rm -f $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.stamp $(FLOW_DIR)/synth.v $(FLOW_DIR)/final.*
