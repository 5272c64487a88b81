# ============================================================================
# eco.mk : release 1.3 ECO on release 1.2's routed database
# ============================================================================
ECO_DIR     ?= build/eco
ECO_TREE     = $(ECO_DIR)/tree
ECO_LOGS     = $(ECO_DIR)/logs
ECO_CONFIG  := signoff/meersburg_se_eco1.toml
ECO_DESIGN  := eco/meersburg_se_eco1.json
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch eco/generator.patch)
ECO_SOURCES := $(shell git ls-files rtl model tb tests scripts design.json 2>/dev/null)

ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

.PHONY: eco-tree eco-synth eco eco-gds eco-signoff eco-logic-diff

# ============================================================================
# Patched tree
# ============================================================================
# Release 1.2's sources stay as they are. The patches of eco/ are applied,
# in the order above, to a copy in the build folder.
eco-tree: $(ECO_TREE)/.stamp

$(ECO_TREE)/.stamp: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	@cp -r --parents $(ECO_SOURCES) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_TREE) < $$patch || exit 1; done
	touch $@

# ============================================================================
# Stages
# ============================================================================
# As flow/flow.mk's stages: rerun only when the content of an input changes.
define eco_stamped
	@mkdir -p $(ECO_LOGS)
	@hash=$$( { cat $(3); echo "$(4)"; } | sha1sum | cut -d' ' -f1 ); \
	if [ -f $@ ] && [ "$$(cat $@.stamp 2>/dev/null)" = "$$hash" ]; then \
	  touch $@; echo "== $(1) unchanged"; exit 0; \
	fi; \
	echo "== $(1)"; \
	start=$$(date +%s); \
	$(2) > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }; \
	echo "$$hash" > $@.stamp; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LOGS)/times.txt
endef

eco-synth: $(ECO_DIR)/synth.v
eco:       $(ECO_DIR)/final.odb
eco-gds:   $(ECO_DIR)/final.gds

$(ECO_DIR)/synth.v: $(ECO_TREE)/.stamp $(FLOW_SCRIPTS)/synth.tcl
	$(call eco_stamped,synth,FLOW_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" yosys -c $(FLOW_SCRIPTS)/synth.tcl,$(ECO_RTL_FILES) $(FLOW_SCRIPTS)/synth.tcl,$(CORE_PERIOD_NS) $(ECO_RTL_FILES))
	@grep -E "cells$$|Chip area" $(ECO_DIR)/synth_stat.txt

# The ECO repeats exactly only at the same thread count.
ECO_THREADS ?= 8
ECO_OPENROAD = FLOW_THREADS=$(ECO_THREADS) openroad -no_init -no_splash -exit -threads $(ECO_THREADS)

ECO_SCRIPTS = eco/eco1.tcl $(COMMON) $(CLOCK_SCRIPTS) $(FLOW_SCRIPTS)/route_layers.tcl \
              $(FLOW_SCRIPTS)/trunk_keepout.tcl $(FLOW_SCRIPTS)/trunk_wires.tcl

# The stage runs a copy of its script, which can then be edited meanwhile.
$(ECO_DIR)/final.odb: $(FLOW_DIR)/final.odb $(ECO_SCRIPTS)
	$(call eco_stamped,eco,cp eco/eco1.tcl $(ECO_DIR)/eco1.tcl && ECO_DIR=$(ECO_DIR) $(ECO_OPENROAD) $(ECO_DIR)/eco1.tcl,$(ECO_SCRIPTS) $(FLOW_DIR)/final.odb.stamp,passes $(ROUTE_PASSES) threads $(ECO_THREADS))

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(FLOW_SCRIPTS)/stream.py
	$(call eco_stamped,stream,FLOW_DIR=$(ECO_DIR) $(PYTHON_EXE) $(FLOW_SCRIPTS)/stream.py,$(FLOW_SCRIPTS)/stream.py $(ECO_DIR)/final.odb.stamp)

# ============================================================================
# Sign-off
# ============================================================================
# `make signoff` starts the ECO stage and then the ECO's sign-off run in the
# background once release 1.2's GDS is built, runs release 1.2's sign-off
# run in the foreground, and waits for the ECO's among the own checks, so
# that the two sign-off runs share the machine.
ECO_SIGNOFF      ?= build/signoff/meersburg_se_eco1
ECO_SIGNOFF_JOBS ?= 7
ECO_SIGNOFF_HOURS ?= 4
ECO_SIGNOFF_ARGS  ?=

signoff: eco-signoff-start

eco-signoff: $(ECO_DIR)/synth.v $(ECO_DIR)/final.gds
	signoff run $(ECO_CONFIG) -j $(ECO_SIGNOFF_JOBS)

# The sub-make is named through ECO_MAKE, so that make -n prints this line
# and does not start the sign-off run behind it.
ECO_MAKE = $(MAKE)

eco-signoff-start: $(FLOW_DIR)/final.gds
	@mkdir -p $(ECO_DIR)
	@rm -f $(ECO_DIR)/signoff.status $(ECO_DIR)/signoff.pid
	@{ { $(ECO_MAKE) --no-print-directory eco-synth eco-gds && signoff run $(ECO_CONFIG) -j $(ECO_SIGNOFF_JOBS) $(ECO_SIGNOFF_ARGS); } \
	     > $(ECO_DIR)/signoff.log 2>&1; echo $$? > $(ECO_DIR)/signoff.status; } & \
	 echo $$! > $(ECO_DIR)/signoff.pid
	@echo "== ECO stage and sign-off started (pid $$(cat $(ECO_DIR)/signoff.pid), log $(ECO_DIR)/signoff.log)"

# A run that ends without a status, or outlasts the time-out, fails.
eco-signoff-wait:
	@test -f $(ECO_DIR)/signoff.pid || { echo "eco-signoff-wait: no ECO sign-off run was started"; exit 1; }
	@limit=$$(( $$(date +%s) + $(ECO_SIGNOFF_HOURS) * 3600 )); \
	while [ ! -f $(ECO_DIR)/signoff.status ]; do \
	  if ! kill -0 $$(cat $(ECO_DIR)/signoff.pid) 2> /dev/null && [ ! -f $(ECO_DIR)/signoff.status ]; then \
	    sleep 5; [ -f $(ECO_DIR)/signoff.status ] || { echo "eco-signoff-wait: the run ended without a status"; exit 1; }; \
	  fi; \
	  if [ $$(date +%s) -gt $$limit ]; then echo "eco-signoff-wait: time-out"; exit 1; fi; \
	  sleep 30; \
	done
	@grep -E "^== |^eco|^stream|^SIGNOFF" $(ECO_DIR)/signoff.log
	@test "$$(cat $(ECO_DIR)/signoff.status)" = 0

# ============================================================================
# Hand-off
# ============================================================================
# Release 1.3's views are those of the ECO database and its sign-off run.
HANDOFF_DB      ?= $(ECO_DIR)/final.odb
HANDOFF_GDS     ?= $(ECO_DIR)/final.gds
HANDOFF_SIGNOFF ?= $(ECO_SIGNOFF)

# ============================================================================
# Pictures
# ============================================================================
.PHONY: eco-picture eco-route-picture

eco-picture: $(ECO_DIR)/final.odb
	PICTURE_DB=$(ECO_DIR)/final.odb PICTURE=$(abspath $(ECO_DIR))/eco_cells.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -threads 2 eco/picture.tcl > $(ECO_LOGS)/picture.log 2>&1

eco-route-picture: $(ECO_DIR)/final.odb
	PICTURE_DB=$(ECO_DIR)/final.odb PICTURE=$(abspath $(ECO_DIR))/final.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(FLOW_SCRIPTS)/picture.tcl > $(ECO_LOGS)/route_picture.log 2>&1
