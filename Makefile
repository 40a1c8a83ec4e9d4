# ============================================================================
# Makefile  Build flow of td_rake
# ============================================================================

DESIGN         := td_rake
FINGERS        ?= 8
DESIGN_JSON    ?= design.json
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
BUILD          ?= build/$(DESIGN)
EARLY_OUT      ?= build/signoff/$(DESIGN).early
SIGNOFF_CORES  ?= 4
FUNC_SDC       := constraints/$(DESIGN)_func.sdc

include tools/tools.mk

export BUILD_DIR := $(BUILD)

SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl
PLACE_SCRIPTS     := flow/settings.tcl flow/place.tcl flow/scan.tcl

.PHONY: synth floorplan place early check-floorplan FORCE

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place:     $(BUILD)/placed.def

FORCE:

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes. File dates are not compared with
# sources, because a checkout gives every file a new date.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/synth.hash: FORCE
	$(call stamp,$(DESIGN_JSON) $(SOURCES) tools/synth.tcl $(FUNC_SDC),FINGERS=$(FINGERS))

$(BUILD)/floorplan.hash: $(BUILD)/synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(FUNC_SDC))

$(BUILD)/place.hash: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< $(PLACE_SCRIPTS) $(FUNC_SDC))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(SYNTHESIZE) $(DESIGN_JSON) $(FINGERS) $(FUNC_SDC) $(BUILD) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	@grep -h "cells\|area\|slack" $(BUILD)/synth_results.rpt

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(ROUTER) flow/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	@cat $(BUILD)/floorplan.rpt

$(BUILD)/placed.def: $(BUILD)/place.hash
	$(ROUTER) flow/place.tcl > $(BUILD)/place.log 2>&1 || { tail -20 $(BUILD)/place.log; exit 1; }
	@cat $(BUILD)/scan_chains.rpt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

early: $(BUILD)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(EARLY_OUT) -j $(SIGNOFF_CORES)

check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $< --report $(BUILD)/floorplan.rpt --settings flow/settings.tcl
