# ============================================================================
# Makefile  Build flow of td_rake
# ============================================================================

DESIGN         := td_rake
FINGERS        ?= 6
DESIGN_JSON    ?= design.json
SIGNOFF_CORES  ?= 4
FUNC_SDC       := constraints/$(DESIGN)_func.sdc

# Speed grade: 140 builds td_rake, 160 builds td_rake_160 (specification, section 22).
# Each grade has its own build folder and sign-off configuration, and core_clk's period
# is read from that configuration, where the functional constraints get it too.
GRADE          ?= 140
GRADES         := 140 160
NAME_140       := $(DESIGN)
NAME_160       := $(DESIGN)_160
NAME           := $(NAME_$(GRADE))
ifeq ($(NAME),)
$(error GRADE is 140 or 160)
endif
SIGNOFF_CONFIG ?= signoff/$(NAME).toml
BUILD          ?= build/$(NAME)
EARLY_OUT      ?= build/signoff/$(NAME).early
CORE_PERIOD_NS := $(shell python3 scripts/grade.py period signoff/$(NAME).toml)
ifeq ($(CORE_PERIOD_NS),)
$(error no core_clk period in signoff/$(NAME).toml)
endif
export CORE_PERIOD_NS

include tools/tools.mk

export BUILD_DIR := $(BUILD)

SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl
PLACE_SCRIPTS     := flow/settings.tcl flow/regions.tcl flow/spares.tcl flow/place.tcl flow/scan.tcl flow/ties.tcl flow/signal_trees.tcl
CTS_SCRIPTS       := flow/settings.tcl flow/regions.tcl flow/cts.tcl flow/reset_bound.tcl flow/clock_root.tcl flow/shift.tcl flow/signal_trees.tcl scripts/clock_report.tcl
ROUTE_SCRIPTS     := flow/settings.tcl flow/regions.tcl flow/route.tcl flow/reroute.txt scripts/clock_report.tcl
SHIFT_SDC         := constraints/$(DESIGN)_shift.sdc
VIEWS             := $(BUILD)/views
VIEW_FILES        := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef _slow.lib _fast.lib .v .spef _func.sdc _shift.sdc)

.PHONY: synth floorplan place cts route final picture views check-views early check-floorplan spare-reach check-power-sources power-sources FORCE

synth:     $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place:     $(BUILD)/placed.def
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/final.def
final:     $(BUILD)/final.gds
picture:   $(BUILD)/layout_units.png
views:     $(VIEW_FILES)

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
	$(call stamp,$(DESIGN_JSON) $(SOURCES) tools/synth.tcl $(FUNC_SDC),FINGERS=$(FINGERS) CORE_PERIOD_NS=$(CORE_PERIOD_NS))

$(BUILD)/floorplan.hash: $(BUILD)/synth.v FORCE
	$(call stamp,$< $(FLOORPLAN_SCRIPTS) $(FUNC_SDC),CORE_PERIOD_NS=$(CORE_PERIOD_NS))

$(BUILD)/place.hash: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< $(PLACE_SCRIPTS) $(FUNC_SDC),CORE_PERIOD_NS=$(CORE_PERIOD_NS))

$(BUILD)/cts.hash: $(BUILD)/placed.def FORCE
	$(call stamp,$< $(CTS_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),CORE_PERIOD_NS=$(CORE_PERIOD_NS))

$(BUILD)/route.hash: $(BUILD)/cts.odb FORCE
	$(call stamp,$< $(ROUTE_SCRIPTS) $(FUNC_SDC),CORE_PERIOD_NS=$(CORE_PERIOD_NS))

$(BUILD)/finish.hash: $(BUILD)/final.def FORCE
	$(call stamp,$< flow/finish.py $(DESIGN_JSON))

# The views are written from the routed database as it stands, so that a copied or kept
# database gives its views without a rebuild. make final brings the database up to date.
ROUTED := $(addprefix $(BUILD)/,route.odb final.v final.spef final.gds)

$(BUILD)/views.hash: FORCE
	@for file in $(ROUTED); do [ -s $$file ] || { echo "views: $$file missing, run make final"; exit 1; }; done
	$(call stamp,$(ROUTED) flow/settings.tcl flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC),CORE_PERIOD_NS=$(CORE_PERIOD_NS))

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

# Insertion delay and skew, one corner a session
define clock_report
	for corner in slow fast; do \
	    CORNER=$$corner STAGE=$(1) $(ROUTER) scripts/clock_report.tcl > $(BUILD)/clock_$(1)_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/clock_$(1)_$$corner.log; exit 1; }; \
	done
	@cat $(BUILD)/clock_$(1)_slow.rpt $(BUILD)/clock_$(1)_fast.rpt
endef

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(ROUTER) flow/cts.tcl > $(BUILD)/cts.log 2>&1 || { tail -20 $(BUILD)/cts.log; exit 1; }
	$(ROUTER) flow/shift.tcl > $(BUILD)/cts_shift.log 2>&1 || { tail -20 $(BUILD)/cts_shift.log; exit 1; }
	@cat $(BUILD)/cts.rpt $(BUILD)/cts_shift.rpt
	$(call clock_report,cts)

$(BUILD)/final.def: $(BUILD)/route.hash
	$(ROUTER) flow/route.tcl > $(BUILD)/route.log 2>&1 || { tail -20 $(BUILD)/route.log; exit 1; }
	@cat $(BUILD)/route.rpt
	$(call clock_report,route)

$(BUILD)/final.gds: $(BUILD)/finish.hash
	python3 flow/finish.py --design $(DESIGN_JSON) --def $(BUILD)/final.def --gds $@ --png $(BUILD)/layout.png \
	    > $(BUILD)/finish.log 2>&1 || { tail -20 $(BUILD)/finish.log; exit 1; }
	@tail -2 $(BUILD)/finish.log

# Placed cells coloured by unit, with the SRAMs and port pins, for the README
$(BUILD)/layout_units.png: $(BUILD)/final.def scripts/unit_picture.py
	python3 scripts/unit_picture.py --design $(DESIGN_JSON) --def $< --fingers $(FINGERS) --png $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The timing models come from constraints without the input drivers, because the model
# writer would count the driving cell into every arc.
$(VIEWS)/model.sdc: $(BUILD)/views.hash
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(FUNC_SDC) > $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/model.sdc
	VIEW=lib CORNER=$* SDC=$< $(ROUTER) flow/views.tcl > $(VIEWS)/$(DESIGN)_$*_lib.log 2>&1 \
	    || { tail -20 $(VIEWS)/$(DESIGN)_$*_lib.log; exit 1; }

$(VIEWS)/$(DESIGN)_func.sdc: $(BUILD)/views.hash
	@mkdir -p $(@D)
	VIEW=sdc MODE=func SDC=$(FUNC_SDC) $(ROUTER) flow/views.tcl > $(VIEWS)/$(DESIGN)_func_sdc.log 2>&1 \
	    || { tail -20 $(VIEWS)/$(DESIGN)_func_sdc.log; exit 1; }

$(VIEWS)/$(DESIGN)_shift.sdc: $(BUILD)/views.hash
	@mkdir -p $(@D)
	VIEW=sdc MODE=shift SDC=$(SHIFT_SDC) $(ROUTER) flow/views.tcl > $(VIEWS)/$(DESIGN)_shift_sdc.log 2>&1 \
	    || { tail -20 $(VIEWS)/$(DESIGN)_shift_sdc.log; exit 1; }

$(VIEWS)/$(DESIGN).lef: $(BUILD)/views.hash
	@mkdir -p $(@D)
	VIEW=lef $(ROUTER) flow/views.tcl > $(VIEWS)/$(DESIGN)_lef.log 2>&1 || { tail -20 $(VIEWS)/$(DESIGN)_lef.log; exit 1; }

$(VIEWS)/$(DESIGN).gds: $(BUILD)/views.hash
	@mkdir -p $(@D)
	cp $(BUILD)/final.gds $@

$(VIEWS)/$(DESIGN).v: $(BUILD)/views.hash
	@mkdir -p $(@D)
	cp $(BUILD)/final.v $@

$(VIEWS)/$(DESIGN).spef: $(BUILD)/views.hash
	@mkdir -p $(@D)
	cp $(BUILD)/final.spef $@

# Each view read back as the modem reads it, and the models against the flat block
check-views: $(VIEW_FILES)
	CONSTRAINTS_FUNC=$(FUNC_SDC) CONSTRAINTS_SHIFT=$(SHIFT_SDC) \
	    python3 scripts/check_views.py --views $(VIEWS) --design $(DESIGN) --router "$(ROUTER)" \
	    --sram-lef $(KIT_REF)/sg13g2_sram/lef/$(SRAM).lef > $(VIEWS)/check_views.rpt; \
	    status=$$?; cat $(VIEWS)/check_views.rpt; exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The design file of the sign-off configuration: design.json, or for a grade other than
# 140 MHz a copy with that grade's clock periods, which the testbench then runs at
$(BUILD)/design.json: FORCE
	@mkdir -p $(@D)
	python3 scripts/grade.py design $(DESIGN_JSON) $(SIGNOFF_CONFIG) $@

early: $(BUILD)/placed.def $(BUILD)/design.json
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(EARLY_OUT) -j $(SIGNOFF_CORES)

check-floorplan: $(BUILD)/placed.def
	python3 scripts/check_floorplan.py --def $< --report $(BUILD)/floorplan.rpt --settings flow/settings.tcl

# Spares of the kinds that the fixes of ECO 1 and ECO 2 took, within 100 um of each end
# point that those ECOs changed
spare-reach: $(BUILD)/placed.def
	python3 scripts/spare_reach.py --def $< --needs scripts/spare_needs.txt

# The grid step writes the feed points of the outline, and the sign-off configuration must
# hold the same list. power-sources copies the new list in after a change of the outline.
POWER_CONFIG := signoff/$(DESIGN)_block.toml

check-power-sources: $(BUILD)/floorplan.odb
	python3 scripts/power_sources.py --generated $(BUILD)/power_sources.toml --config $(POWER_CONFIG)

power-sources: $(BUILD)/floorplan.odb
	python3 scripts/power_sources.py --generated $(BUILD)/power_sources.toml --config $(POWER_CONFIG) --update

# ----------------------------------------------------------------------------
# Netlist checks
# ----------------------------------------------------------------------------

.PHONY: check-place equiv equiv-synth scan-shift four-state power power-final power-groups gating ci ci-signoff ci-tests signoff signoff-run drc-full \
        ci-grade-160 signoff-grade

KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM        := RM_IHPSG13_1P_256x48_c2_bm_bist
CELL_LIB    := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB    := $(KIT_REF)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/$(SRAM).v
BENCH_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON) 2>/dev/null)
CASES       := $(BUILD)/cases
MODEL_DIR   ?= model

# The netlist that scan-shift, four-state and gating read
CHECK_NETLIST ?= $(BUILD)/placed.v

$(BUILD)/placed.v: $(BUILD)/placed.def
	$(ROUTER) flow/netlist.tcl > $(BUILD)/netlist.log 2>&1 || { tail -20 $(BUILD)/netlist.log; exit 1; }

# Test vectors at the built finger count, written afresh for each run, with chip strobes
# at the nominal chip rate of the grade's clock (1.2288 Mcps: 113.7 or 130.2 cycles)
CHIP_GAPS_140 := 114,114,113
CHIP_GAPS_160 := 130,130,130,130,131

$(CASES)/%/stim.hex: FORCE
	python3 $(MODEL_DIR)/gen_cases.py --fingers $(FINGERS) --out $(CASES) --quiet --chip-gaps $(CHIP_GAPS_$(GRADE)) $*

$(CASES)/sleep/%/stim.hex: FORCE
	python3 $(MODEL_DIR)/gen_sleep_cases.py --fingers $(FINGERS) --out $(CASES) --chip-gaps $(CHIP_GAPS_$(GRADE)) sleep/$* > /dev/null

# Constraints in both modes, placement, macros and supplies of the placed database
check-place: $(BUILD)/placed.def
	for mode in func shift; do \
	    MODE=$$mode REPORT=$(BUILD)/check_setup_$$mode.rpt $(ROUTER) scripts/place_checks.tcl \
	        > $(BUILD)/place_checks_$$mode.log 2>&1 || { tail -20 $(BUILD)/place_checks_$$mode.log; exit 1; }; \
	done
	python3 scripts/check_place_log.py --log func=$(BUILD)/place_checks_func.log --log shift=$(BUILD)/place_checks_shift.log

# The placed, scan-inserted netlist against the RTL, with scan_en held at 0, in two steps:
# the synthesis against the RTL (with the synthesis stages as hints), then the placed
# netlist against the synthesis. Each step proves that every power-up of its candidate
# acts as one of its golden, so the two give the placed netlist against the RTL. The
# scan outputs are taken off every side, because the RTL ties them to 0. Each proof runs
# in its real folder, with its inputs one folder below.
EQUIV        := $(BUILD)/equiv
EQUIV_BUDGET ?= 900

EQUIV_NETLIST ?= $(BUILD)/placed.v

equiv: $(EQUIV_NETLIST) $(BUILD)/synth.v
	rm -rf $(EQUIV)
	mkdir -p $(EQUIV)/rtl/in $(EQUIV)/layout/in
	python3 scripts/remove_ports.py $(BUILD)/synth.v $(EQUIV)/rtl/in/netlist.v --port scan_out
	$(call EQUIV_REFERENCE,$(EQUIV)/rtl/in/reference.v,FINGERS=$(FINGERS),$(CELL_LIB) $(SRAM_LIB),scan_out,$(SOURCES)) \
	    > $(EQUIV)/rtl/reference.log 2>&1 || { tail -20 $(EQUIV)/rtl/reference.log; exit 1; }
	cp -r $(BUILD)/synth_stages $(EQUIV)/rtl/in/stages
	$(call EQUIV_JOB,$(EQUIV)/rtl/job.yaml,$(CELL_LIB),$(SRAM_LIB),$(EQUIV_BUDGET))
	cd "$$(realpath $(EQUIV)/rtl)" && { $(call EQUIV_PROVE,job.yaml) > proof.log 2>&1; status=$$?; \
	    tail -1 proof.log; echo "equivalence of the synthesis with the RTL: exit $$status"; exit $$status; }
	cp $(EQUIV)/rtl/in/netlist.v $(EQUIV)/layout/in/reference.v
	python3 scripts/remove_ports.py $< $(EQUIV)/layout/in/netlist.v --port scan_out
	cp $(EQUIV)/rtl/in/reference.v.boxes $(EQUIV)/layout/in/boxes.v.boxes
	$(call EQUIV_LAYOUT_JOB,$(EQUIV)/layout/job.yaml,$(CELL_LIB),$(SRAM_LIB),$(EQUIV_BUDGET))
	cd "$$(realpath $(EQUIV)/layout)" && { $(call EQUIV_PROVE,job.yaml) > proof.log 2>&1; status=$$?; \
	    tail -1 proof.log; echo "equivalence of $< with the synthesis: exit $$status"; exit $$status; }

# The synthesis of today's RTL against an earlier synthesis of the same top, before scan,
# for an RTL change that must keep the function (the fold of revision 3, run 35).
# EQUIV_BEFORE names the earlier netlist; the RTL reference gives the SRAM's boxes.
SYNTH_EQUIV := $(BUILD)/synth_equiv

equiv-synth: $(BUILD)/synth.v
	@[ -s "$(EQUIV_BEFORE)" ] || { echo "equiv-synth: give EQUIV_BEFORE=NETLIST"; exit 1; }
	rm -rf $(SYNTH_EQUIV)
	mkdir -p $(SYNTH_EQUIV)/in
	cp $(EQUIV_BEFORE) $(SYNTH_EQUIV)/in/reference.v
	cp $< $(SYNTH_EQUIV)/in/netlist.v
	$(call EQUIV_REFERENCE,$(SYNTH_EQUIV)/in/boxes.v,FINGERS=$(FINGERS),$(CELL_LIB) $(SRAM_LIB),,$(SOURCES)) \
	    > $(SYNTH_EQUIV)/boxes.log 2>&1 || { tail -20 $(SYNTH_EQUIV)/boxes.log; exit 1; }
	rm $(SYNTH_EQUIV)/in/boxes.v
	$(call EQUIV_NETLISTS_JOB,$(SYNTH_EQUIV)/job.yaml,$(CELL_LIB),$(SRAM_LIB),$(EQUIV_BUDGET))
	sha256sum $(SYNTH_EQUIV)/in/reference.v $(SYNTH_EQUIV)/in/netlist.v
	cd "$$(realpath $(SYNTH_EQUIV))" && { $(call EQUIV_PROVE,job.yaml) > proof.log 2>&1; status=$$?; \
	    tail -1 proof.log; echo "equivalence exit $$status"; exit $$status; }

# Shift through every chain with test_mode and scan_en at 1
scan-shift: $(CHECK_NETLIST)
	mkdir -p $(BUILD)/scan_shift
	python3 scripts/scan_shift.py harness --report $(BUILD)/scan_chains.rpt --output $(BUILD)/scan_shift/tb_scan_shift.sv
	printf '%s\n' $(CELL_MODELS) $(abspath $< $(BUILD)/scan_shift/tb_scan_shift.sv) > $(BUILD)/scan_shift/files.f
	$(call NETLIST_SIMULATE,tb_scan_shift,$(BUILD)/scan_shift/files.f) > $(BUILD)/scan_shift/shift.log 2>&1 \
	    || { tail -20 $(BUILD)/scan_shift/shift.log; exit 1; }
	python3 scripts/scan_shift.py check --report $(BUILD)/scan_chains.rpt --log $(BUILD)/scan_shift/shift.log

# The idle run of the testbench on the placed netlist from X. The bench fails on an
# unknown value at any output from the end of reset on.
four-state: $(CHECK_NETLIST) $(CASES)/idle/stim.hex
	mkdir -p $(BUILD)/four_state
	printf '%s\n' $(CELL_MODELS) $(abspath $<) $(BENCH_FILES) > $(BUILD)/four_state/files.f
	$(call NETLIST_SIMULATE,tb_td_rake,$(BUILD)/four_state/files.f,+test=idle +cases=$(CASES)) \
	    > $(BUILD)/four_state/idle.log 2>&1; status=$$?; tail -3 $(BUILD)/four_state/idle.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(BUILD)/four_state/idle.log)" = "BENCH PASS" ]

# Standard-cell power of the three loads, from their bench runs on the placed netlist.
# Activity is taken from 60 us on, after the registers are written. Each dump takes
# some hundred megabytes and is removed once it is read.
POWER         := $(BUILD)/power
POWER_LOADS   := idle partial workload
POWER_FROM_PS := 60000000

power: $(BUILD)/placed.v $(foreach load,$(POWER_LOADS),$(CASES)/$(load)/stim.hex)
	mkdir -p $(POWER)
	printf '%s\n' $(CELL_MODELS) $(abspath $<) $(BENCH_FILES) > $(POWER)/files.f
	for load in $(POWER_LOADS); do \
	    $(call NETLIST_DUMP,tb_td_rake,$(POWER)/files.f,+test=$$load +cases=$(CASES) +period_ns=$(CORE_PERIOD_NS),$(POWER)/$$load.vcd) \
	        > $(POWER)/$$load.log 2>&1 || { tail -5 $(POWER)/$$load.log; exit 1; }; \
	    LOAD=$$load ACTIVITY=$(POWER)/$$load.vcd FROM_PS=$(POWER_FROM_PS) REPORT=$(POWER)/$$load.rpt \
	        $(ROUTER) scripts/power.tcl > $(POWER)/$${load}_report.log 2>&1 || { tail -20 $(POWER)/$${load}_report.log; exit 1; }; \
	    rm -f $(POWER)/$$load.vcd; \
	done
	python3 scripts/power_report.py --idle $(POWER)/idle.rpt --partial $(POWER)/partial.rpt --full $(POWER)/workload.rpt \
	    > $(POWER)/power.rpt; status=$$?; cat $(POWER)/power.rpt; exit $$status

# Share of flops behind clock gates, and the ungated flops of each clock
# The same on the routed netlist, with the parasitics that the router extracted
POWER_FINAL := $(BUILD)/power_final

power-final: $(BUILD)/final.v $(foreach load,$(POWER_LOADS),$(CASES)/$(load)/stim.hex)
	mkdir -p $(POWER_FINAL)
	printf '%s\n' $(CELL_MODELS) $(abspath $<) $(BENCH_FILES) > $(POWER_FINAL)/files.f
	for load in $(POWER_LOADS); do \
	    $(call NETLIST_DUMP,tb_td_rake,$(POWER_FINAL)/files.f,+test=$$load +cases=$(CASES) +period_ns=$(CORE_PERIOD_NS),$(POWER_FINAL)/$$load.vcd) \
	        > $(POWER_FINAL)/$$load.log 2>&1 || { tail -5 $(POWER_FINAL)/$$load.log; exit 1; }; \
	    LOAD=$$load ACTIVITY=$(POWER_FINAL)/$$load.vcd FROM_PS=$(POWER_FROM_PS) REPORT=$(POWER_FINAL)/$$load.rpt \
	        DATABASE=$(BUILD)/route.odb SPEF=$(BUILD)/final.spef \
	        $(ROUTER) scripts/power.tcl > $(POWER_FINAL)/$${load}_report.log 2>&1 || { tail -20 $(POWER_FINAL)/$${load}_report.log; exit 1; }; \
	    rm -f $(POWER_FINAL)/$$load.vcd; \
	done
	python3 scripts/power_report.py --idle $(POWER_FINAL)/idle.rpt --partial $(POWER_FINAL)/partial.rpt --full $(POWER_FINAL)/workload.rpt \
	    > $(POWER_FINAL)/power.rpt; status=$$?; cat $(POWER_FINAL)/power.rpt; exit $$status

# Idle power of the routed netlist by clock-tree group, with its sum against the power
# report of the same run
POWER_GROUPS := $(BUILD)/power_groups

power-groups: $(BUILD)/final.v $(CASES)/idle/stim.hex
	mkdir -p $(POWER_GROUPS)
	printf '%s\n' $(CELL_MODELS) $(abspath $<) $(BENCH_FILES) > $(POWER_GROUPS)/files.f
	$(call NETLIST_DUMP,tb_td_rake,$(POWER_GROUPS)/files.f,+test=idle +cases=$(CASES) +period_ns=$(CORE_PERIOD_NS),$(POWER_GROUPS)/idle.vcd) \
	    > $(POWER_GROUPS)/idle.log 2>&1 || { tail -5 $(POWER_GROUPS)/idle.log; exit 1; }
	LOAD=idle ACTIVITY=$(POWER_GROUPS)/idle.vcd FROM_PS=$(POWER_FROM_PS) REPORT=$(POWER_GROUPS)/idle.rpt \
	    DATABASE=$(BUILD)/route.odb SPEF=$(BUILD)/final.spef \
	    $(ROUTER) scripts/power.tcl > $(POWER_GROUPS)/idle_report.log 2>&1 || { tail -20 $(POWER_GROUPS)/idle_report.log; exit 1; }
	ACTIVITY=$(POWER_GROUPS)/idle.vcd FROM_PS=$(POWER_FROM_PS) OUTPUT=$(POWER_GROUPS)/idle \
	    DATABASE=$(BUILD)/route.odb SPEF=$(BUILD)/final.spef \
	    $(ROUTER) scripts/power_groups.tcl > $(POWER_GROUPS)/groups.log 2>&1 || { tail -20 $(POWER_GROUPS)/groups.log; exit 1; }
	rm -f $(POWER_GROUPS)/idle.vcd
	python3 scripts/power_groups.py --power $(POWER_GROUPS)/idle.json --groups $(POWER_GROUPS)/idle.groups \
	    --report $(POWER_GROUPS)/idle.rpt --label $(NAME) > $(POWER_GROUPS)/groups.rpt; status=$$?; \
	    grep -v '^FIGURE' $(POWER_GROUPS)/groups.rpt; exit $$status

gating: $(CHECK_NETLIST)
	python3 scripts/gating_report.py $< > $(BUILD)/gating.rpt; status=$$?; cat $(BUILD)/gating.rpt; exit $$status

# No register or clock gate without the AXI reset's own clear may sample a net that
# axi_rst_n clears between edges, in functional mode, other than the three registers that
# take a transfer on the ready that the port shows, which sample its cut at their data
# inputs (td_rake Interface Specification, section 9). ASYNC_NETLIST names another netlist.
ASYNC_NETLIST ?= $(CHECK_NETLIST)
ASYNC_TAKERS  := u_axi.request$$_* u_axi.busy$$_* u_axi.bvalid$$_*

.PHONY: async-samplers axi-reset-race

async-samplers: $(ASYNC_NETLIST)
	python3 scripts/async_samplers.py $< --liberty $(CELL_LIB) --liberty $(SRAM_LIB) --reset axi_rst_n \
	    --hold test_mode=0 --hold scan_en=0 $(foreach taker,$(ASYNC_TAKERS),--taker '$(taker)') \
	    > $(BUILD)/async_samplers.rpt; status=$$?; cat $(BUILD)/async_samplers.rpt; exit $$status

# A write offered at the edge just after axi_rst_n falls, with the request path (skew 1) or the
# payload gate path (skew 2) held at its old value past that edge, as a late clear would hold it.
# Each skew must give at most one register write, of the new payload, and none of the old one.
AXI_RACE := $(BUILD)/axi_reset_race

axi-reset-race:
	mkdir -p $(AXI_RACE)
	printf '%s\n' $(CELL_MODELS) $(abspath $(SOURCES) tb/tb_axi_reset_race.sv) > $(AXI_RACE)/files.f
	failed=0; \
	for skew in 0 1 2; do \
	    log=$(AXI_RACE)/skew_$$skew.log; \
	    $(call RTL_SIMULATE,tb_axi_reset_race,$(AXI_RACE)/files.f) +skew=$$skew > $$log 2>&1; status=$$?; \
	    grep "^skew" $$log || echo "skew $$skew: no result"; \
	    if [ $$status -ne 0 ] || grep -q "ERROR" $$log || ! grep -qx "RACE PASS" $$log; then failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "AXI RESET RACE PASS" || { echo "AXI RESET RACE FAIL"; exit 1; }

# axi_rst_n falls 3 ns before the edge that would accept a waiting write, with a master
# reset at the edge (0) and one reset by the same axi_rst_n between edges (1). Each must
# leave FILTER_ALPHA as it was (tb/tb_axi_reset_fall.sv).
AXI_FALL := $(BUILD)/axi_reset_fall

.PHONY: axi-reset-fall

axi-reset-fall:
	mkdir -p $(AXI_FALL)
	printf '%s\n' $(CELL_MODELS) $(abspath $(SOURCES) tb/tb_axi_reset_fall.sv) > $(AXI_FALL)/files.f
	failed=0; \
	for master in 0 1; do \
	    log=$(AXI_FALL)/master_$$master.log; \
	    $(call RTL_SIMULATE,tb_axi_reset_fall,$(AXI_FALL)/files.f) +master=$$master +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; status=$$?; \
	    grep "^master\|^ERROR" $$log || echo "master $$master: no result"; \
	    if [ $$status -ne 0 ] || [ "$$(tail -1 $$log)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then failed=1; fi; \
	done; \
	[ $$failed -eq 0 ] && echo "AXI RESET FALL PASS" || { echo "AXI RESET FALL FAIL"; exit 1; }

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------

.PHONY: reset-sweep mrc-unit

# The core reset fall swept across every axi_clk edge of a write and a read.
# The bench fails on a transfer answered never or twice, and on a ready that
# the master sees but the slave did not give.
SWEEP       := $(BUILD)/reset_sweep
SWEEP_BENCH ?= tb/tb_reset_sweep.sv

reset-sweep:
	mkdir -p $(SWEEP)
	printf '%s\n' $(CELL_MODELS) $(abspath $(SOURCES) $(SWEEP_BENCH)) > $(SWEEP)/files.f
	$(call RTL_SIMULATE,tb_reset_sweep,$(SWEEP)/files.f) > $(SWEEP)/sweep.log 2>&1; status=$$?; tail -4 $(SWEEP)/sweep.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(SWEEP)/sweep.log)" = "SWEEP PASS" ]

# The four MRCs and the output queue, driven at their ports from the model, on every
# testbench run and on random finger moves. Not part of CI. A seed whose stimulus
# the model refuses as timing-dependent (exit 3) is skipped.
MRC_UNIT       := $(BUILD)/mrc_unit
MRC_UNIT_SEEDS ?= 20
MRC_UNIT_RUNS   = $(shell python3 -c 'import sys; sys.path.insert(0, "model"); import gen_cases; print(" ".join(gen_cases.RUNS))')
MRC_UNIT_FILES := rtl/rake_clock_gate.sv rtl/rake_deskew_ram.sv rtl/rake_mrc.sv rtl/rake_outq.sv \
                  tb/unit/tb_mrc_unit.sv

mrc-unit:
	mkdir -p $(MRC_UNIT)
	printf '%s\n' $(CELL_MODELS) $(abspath $(MRC_UNIT_FILES)) > $(MRC_UNIT)/files.f
	failed=0; \
	for case in $(addsuffix :1,$(MRC_UNIT_RUNS)) $$(seq -f 'moves:%g' $(MRC_UNIT_SEEDS)); do \
	    folder=$(MRC_UNIT)/$$(echo $$case | tr : _); \
	    python3 tb/unit/mrc_unit.py $${case%:*} --seed $${case#*:} --out $$folder; status=$$?; \
	    [ $$status -eq 3 ] && continue; \
	    [ $$status -eq 0 ] || { failed=1; continue; }; \
	    $(call RTL_SIMULATE,tb_mrc_unit,$(MRC_UNIT)/files.f) +case=$$folder > $$folder.log 2>&1; \
	    grep -q '^UNIT PASS' $$folder.log || { tail -5 $$folder.log; failed=1; }; \
	done; \
	exit $$failed

.PHONY: counter-strobe power-on power-on-netlist

# Every WSTRB other than 4'hF at PHASE_ERR and each MRC_STATUS, after the counters
# have counted. The write must be answered SLVERR and leave the counter as it was.
STROBE       := $(BUILD)/counter_strobe
STROBE_BENCH := tb/tb_td_rake_pkg.sv tb/tb_counter_strobe.sv

counter-strobe:
	mkdir -p $(STROBE)
	printf '%s\n' $(CELL_MODELS) $(abspath $(SOURCES) $(STROBE_BENCH)) > $(STROBE)/files.f
	$(call RTL_SIMULATE,tb_counter_strobe,$(STROBE)/files.f) > $(STROBE)/strobe.log 2>&1; status=$$?; \
	    tail -3 $(STROBE)/strobe.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(STROBE)/strobe.log)" = "COUNTER STROBE PASS" ]

# Power-on from X with both clocks stopped while the resets fall, then the releases
# in each order. POWER_ON_NETLIST names the netlist of the netlist run.
POWER_ON         := $(BUILD)/power_on
POWER_ON_BENCH   := tb/tb_td_rake_pkg.sv tb/tb_power_on.sv
POWER_ON_ORDERS  := axi_first core_first together
POWER_ON_NETLIST ?= $(BUILD)/final.v

define power_on_runs
	failed=0; \
	for order in $(POWER_ON_ORDERS); do \
	    $(1) +order=$$order > $(2)/$$order.log 2>&1; status=$$?; \
	    tail -1 $(2)/$$order.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(2)/$$order.log)" = "POWER-ON PASS" ] || { tail -5 $(2)/$$order.log; failed=1; }; \
	done; \
	exit $$failed
endef

power-on:
	mkdir -p $(POWER_ON)
	printf '%s\n' $(CELL_MODELS) $(abspath $(SOURCES) $(POWER_ON_BENCH)) > $(POWER_ON)/files.f
	$(call power_on_runs,$(call RTL_SIMULATE,tb_power_on,$(POWER_ON)/files.f),$(POWER_ON))

power-on-netlist: $(POWER_ON_NETLIST)
	mkdir -p $(POWER_ON)_netlist
	printf '%s\n' $(CELL_MODELS) $(abspath $< $(POWER_ON_BENCH)) > $(POWER_ON)_netlist/files.f
	$(call power_on_runs,$(call NETLIST_SIMULATE,tb_power_on,$(POWER_ON)_netlist/files.f),$(POWER_ON)_netlist)

.PHONY: mrc-timing reset-width

# First transfer of every symbol against the latency stage table, cycle by cycle,
# with three fingers that never dump on one strobe and sym_ready always high
MRC_TIMING       := $(BUILD)/mrc_timing
MRC_TIMING_BENCH := tb/tb_td_rake_pkg.sv tb/tb_mrc_timing.sv

mrc-timing:
	mkdir -p $(MRC_TIMING)
	printf '%s\n' $(CELL_MODELS) $(abspath $(SOURCES) $(MRC_TIMING_BENCH)) > $(MRC_TIMING)/files.f
	$(call RTL_SIMULATE,tb_mrc_timing,$(MRC_TIMING)/files.f) > $(MRC_TIMING)/timing.log 2>&1; status=$$?; \
	    tail -6 $(MRC_TIMING)/timing.log; \
	    [ $$status -eq 0 ] && [ "$$(tail -1 $(MRC_TIMING)/timing.log)" = "MRC TIMING PASS" ]

# Six fingers at one offset, whose pilot dump gives 30 jobs, with the gap to the next strobe
# swept so that the last pilot job starts before, across and after the new FILTER_ALPHA and
# an estimate clear. Each estimate is checked against the update from the one before with
# one ALPHA, or against 0 where the clear drops the job.
FILTER_TIMING       := $(BUILD)/filter_timing
FILTER_TIMING_BENCH := tb/tb_td_rake_pkg.sv tb/tb_filter_timing.sv

.PHONY: filter-timing

filter-timing:
	mkdir -p $(FILTER_TIMING)
	rm -f $(FILTER_TIMING)/timing.log
	printf '%s\n' $(CELL_MODELS) $(abspath $(SOURCES) $(FILTER_TIMING_BENCH)) > $(FILTER_TIMING)/files.f
	@$(call RTL_SIMULATE,tb_filter_timing,$(FILTER_TIMING)/files.f) > $(FILTER_TIMING)/timing.log 2>&1; status=$$?; \
	    grep -E '^(PLAIN|ALPHA|CLEAR) ' $(FILTER_TIMING)/timing.log; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $(FILTER_TIMING)/timing.log)" = "FILTER TIMING PASS" ]; then \
	        echo "FILTER TIMING PASS"; \
	    else \
	        grep -i -m5 "error" $(FILTER_TIMING)/timing.log; echo "FILTER TIMING FAIL"; exit 1; \
	    fi

# The port checks' own check of the reset stimulus, on quiet outputs at the grade's period:
# both resets held for four and two axi_clk periods must pass, and core_rst_n held for
# three periods or axi_rst_n for one must each give exactly that failure.
RESET_WIDTH       := $(BUILD)/reset_width
RESET_WIDTH_BENCH := tb/tb_td_rake_pkg.sv tb/tb_port_checks.sv tb/tb_reset_width.sv

define reset_width_run
	$(call RTL_SIMULATE,tb_reset_width,$(RESET_WIDTH)/files.f) +period_ns=$(CORE_PERIOD_NS) $(1) > $(RESET_WIDTH)/$(2).log 2>&1; \
	    echo "$$? $$(grep -c 'BENCH FAIL bench held' $(RESET_WIDTH)/$(2).log) $$(tail -1 $(RESET_WIDTH)/$(2).log)" > $(RESET_WIDTH)/$(2).status
endef

reset-width:
	mkdir -p $(RESET_WIDTH)
	printf '%s\n' $(abspath $(RESET_WIDTH_BENCH)) > $(RESET_WIDTH)/files.f
	$(call reset_width_run,,widths)
	$(call reset_width_run,+core_periods=3,core_short)
	$(call reset_width_run,+axi_periods=1,axi_short)
	@grep -h "reset widths\|BENCH FAIL bench held" $(RESET_WIDTH)/*.log
	@read code count last < $(RESET_WIDTH)/widths.status; [ $$code -eq 0 ] && [ $$count -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	    || { echo "RESET WIDTH FAIL: four and two periods were not accepted"; exit 1; }
	@for run in core_short axi_short; do \
	    read code count last < $(RESET_WIDTH)/$$run.status; [ $$code -ne 0 ] && [ $$count -eq 1 ] \
	        || { echo "RESET WIDTH FAIL: $$run did not give exactly one width failure"; exit 1; }; \
	done
	@echo "RESET WIDTH PASS"

# The MRC's unit gate at each strobe (specification, section 13.1): runs of the bench with
# checkers bound into the block. They fail when an MRC sleeps through a strobe at which a
# finger can start, whose restart, length, shift or idle limit it would take, or with work
# in progress, and when an MRC takes more than one idle strobe in four. sleep/reassign puts
# the MRCs to sleep across restarts and length and shift changes.
MRC_SLEEP      := $(BUILD)/mrc_sleep
MRC_SLEEP_RUNS := idle partial workload reassign sleep/reassign

.PHONY: mrc-sleep

mrc-sleep: $(foreach run,$(MRC_SLEEP_RUNS),$(CASES)/$(run)/stim.hex)
	mkdir -p $(MRC_SLEEP)
	printf '%s\n' $(CELL_MODELS) $(abspath $(SOURCES) tb/tb_mrc_sleep.sv $(BENCH_FILES)) > $(MRC_SLEEP)/files.f
	failed=0; \
	for run in $(MRC_SLEEP_RUNS); do \
	    test=$$(basename $$run); folder=$(CASES)/$$(dirname $$run); log=$(MRC_SLEEP)/$$(echo $$run | tr / _).log; \
	    $(call RTL_SIMULATE,tb_td_rake,$(MRC_SLEEP)/files.f) +test=$$test +cases=$$folder +period_ns=$(CORE_PERIOD_NS) \
	        > $$log 2>&1; \
	    grep "mrc sleep:" $$log | sed "s|^|$$run: |"; \
	    if grep -q "BENCH FAIL" $$log || ! grep -q "^BENCH PASS" $$log; then \
	        grep -m3 "BENCH FAIL" $$log; failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ] && echo "MRC SLEEP PASS" || { echo "MRC SLEEP FAIL"; exit 1; }

# Channel stops and SHIFT writes at the MRC. The stop cases run through the testbench, whose
# scoreboard compares every symbol with the model. The shift bench runs two copies of the
# block whose CH_CFG[3] writes differ in SHIFT alone, and compares their transfers.
MRC_CONFIG       := $(BUILD)/mrc_config
MRC_CONFIG_RUNS  := stop_length/reassign stop_zero/reassign
MRC_CONFIG_BENCH := tb/tb_td_rake_pkg.sv tb/tb_mrc_shift.sv

.PHONY: mrc-config

mrc-config:
	mkdir -p $(MRC_CONFIG)
	python3 $(MODEL_DIR)/gen_config_cases.py --fingers $(FINGERS) --out $(CASES) --chip-gaps $(CHIP_GAPS_$(GRADE)) \
	    $(MRC_CONFIG_RUNS) > $(MRC_CONFIG)/cases.log 2>&1 || { tail -5 $(MRC_CONFIG)/cases.log; echo "MRC CONFIG FAIL"; exit 1; }
	printf '%s\n' $(CELL_MODELS) $(abspath $(SOURCES) $(BENCH_FILES)) > $(MRC_CONFIG)/bench.f
	printf '%s\n' $(CELL_MODELS) $(abspath $(SOURCES) $(MRC_CONFIG_BENCH)) > $(MRC_CONFIG)/shift.f
	failed=0; \
	for run in $(MRC_CONFIG_RUNS); do \
	    test=$$(basename $$run); folder=$(CASES)/$$(dirname $$run); log=$(MRC_CONFIG)/$$(echo $$run | tr / _).log; \
	    $(call RTL_SIMULATE,tb_td_rake,$(MRC_CONFIG)/bench.f) +test=$$test +cases=$$folder +period_ns=$(CORE_PERIOD_NS) \
	        > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	        echo "$$run: $$(grep -m1 'expected transfers' $$log | cut -d: -f2)"; \
	    else \
	        grep -m3 "BENCH FAIL" $$log; echo "$$run: no BENCH PASS"; failed=1; \
	    fi; \
	done; \
	$(call RTL_SIMULATE,tb_mrc_shift,$(MRC_CONFIG)/shift.f) +period_ns=$(CORE_PERIOD_NS) > $(MRC_CONFIG)/shift.log 2>&1; \
	    status=$$?; grep "BENCH FAIL\|^mrc shift" $(MRC_CONFIG)/shift.log; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(MRC_CONFIG)/shift.log)" = "MRC SHIFT PASS" ] || failed=1; \
	[ $$failed -eq 0 ] && echo "MRC CONFIG PASS" || { echo "MRC CONFIG FAIL"; exit 1; }

# The output ports and PAIR_DROP counters of every testbench run, cycle by cycle, on the
# RTL of this checkout and on that of TRACE_BEFORE (release 2.1 unless given), at the
# grade's strobe spacing and period. For an RTL change that must leave the ports as they
# were. Any difference in a trace, or a run that does not pass, fails the target.
TRACE        := $(BUILD)/port_trace
TRACE_BEFORE ?= c7f3ff7
TRACE_RUNS    = $(MRC_UNIT_RUNS) continued/collide continued/offset_landing sleep/reassign
TRACE_BENCH   = $(abspath $(BENCH_FILES))

.PHONY: port-trace

port-trace: $(foreach run,$(TRACE_RUNS),$(CASES)/$(run)/stim.hex)
	rm -rf $(TRACE)
	mkdir -p $(TRACE)/before
	git archive $(TRACE_BEFORE) design.json rtl | tar -x -C $(TRACE)/before
	printf '%s\n' $(CELL_MODELS) $(abspath $(SOURCES) tb/tb_port_trace.sv) $(TRACE_BENCH) > $(TRACE)/after.f
	python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
	    $(abspath $(TRACE)/before) > $(TRACE)/before.f
	printf '%s\n' $(CELL_MODELS) $(abspath tb/tb_port_trace.sv) $(TRACE_BENCH) >> $(TRACE)/before.f
	failed=0; \
	for run in $(TRACE_RUNS) resets axi; do \
	    test=$$(basename $$run); folder=$(CASES)/$$(dirname $$run); name=$$(echo $$run | tr / _); \
	    case $$run in resets|axi) folder=tests/cases;; esac; \
	    for side in before after; do \
	        $(call RTL_SIMULATE,tb_td_rake,$(TRACE)/$$side.f) +test=$$test +cases=$$folder +period_ns=$(CORE_PERIOD_NS) \
	            +trace=$(TRACE)/$$name.$$side.trace > $(TRACE)/$$name.$$side.log 2>&1; \
	        [ "$$(tail -1 $(TRACE)/$$name.$$side.log)" = "BENCH PASS" ] || { echo "$$name $$side: no BENCH PASS"; failed=1; }; \
	    done; \
	    if cmp -s $(TRACE)/$$name.before.trace $(TRACE)/$$name.after.trace; then \
	        echo "$$name: same, $$(tail -1 $(TRACE)/$$name.after.trace | cut -d' ' -f2) cycles"; \
	    else \
	        echo "$$name: different from line $$(cmp $(TRACE)/$$name.before.trace $(TRACE)/$$name.after.trace | sed 's/.* line //')"; \
	        failed=1; \
	    fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Every step runs, even after one has failed, and make then fails
CI_STEPS := ci-signoff ci-tests reset-sweep counter-strobe power-on mrc-timing mrc-sleep mrc-config filter-timing axi-reset-race \
            axi-reset-fall \
            reset-width check-place equiv early check-floorplan spare-reach gating async-samplers scan-shift four-state

ci:
	$(MAKE) -k $(CI_STEPS) ci-grade-160

# The 160 MHz grade through global placement, with its constraint, equivalence, early
# sign-off and floorplan checks, and the bench's reset widths at its period
ci-grade-160:
	$(MAKE) -k GRADE=160 reset-width check-place equiv early check-floorplan

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole run on the routed layout, then the project's own checks of what the command
# does not measure, on the routed netlist
SIGNOFF_STEPS := signoff-run scan-shift four-state gating power-final power-groups check-views check-lef pin-buffers \
                 async-samplers reset-sweep-netlist power-on-netlist reset-clear reset-clear-axi reset-fall-axi axi-reset-fall \
                 path-classes clock-trace reset-width

# Both grades side by side, each in its own folder and log (build/signoff_GRADE.log)
signoff:
	@mkdir -p build
	$(MAKE) -j2 -k $(addprefix signoff-grade-,$(GRADES))

signoff-grade-%:
	$(MAKE) -j1 GRADE=$* signoff-grade > build/signoff_$*.log 2>&1; status=$$?; \
	    grep -h "^SIGNOFF\|PASS$$\|FAIL" build/signoff_$*.log; echo "grade $*: exit $$status"; exit $$status

signoff-grade:
	$(MAKE) final
	$(MAKE) views
	$(MAKE) -k CHECK_NETLIST=$(BUILD)/final.v $(SIGNOFF_STEPS)

# The release bars by default: the gate bench does not count and no item may stand open.
# SIGNOFF_BARS= runs the checks at the working bars, with the DRC deck's extra rules.
SIGNOFF_BARS ?= --release

signoff-run: $(BUILD)/final.gds $(BUILD)/design.json
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_BARS) --out build/signoff/$(NAME) -j $(SIGNOFF_CORES)

# The kit deck's extra rules, which the whole run leaves out, on the routed GDS alone
drc-full: $(BUILD)/final.gds $(BUILD)/design.json
	signoff run signoff/$(NAME)_full_drc.toml --only drc --out build/signoff/$(NAME)_full_drc -j $(SIGNOFF_CORES)

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci -j $(SIGNOFF_CORES)

ci-tests:
	python3 -m pytest -q tests

# The LEF abstract must keep the pins of release 1.1, which the modem's floorplan holds:
# names, shapes, layers, direction, use and order (flow/pins_release_1_1.lef)
PIN_REFERENCE := flow/pins_release_1_1.lef

check-lef: $(VIEWS)/$(DESIGN).lef
	python3 scripts/lef_pins.py $(PIN_REFERENCE) $<

# One buf_8 on each clock pin's net, within 25 um of the pin (specification, section 13.3)
pin-buffers: $(BUILD)/final.def
	python3 scripts/pin_buffers.py --def $<

# The reset sweep on the routed netlist from X, with scan_en and test_mode held at 0
SWEEP_NETLIST := $(BUILD)/reset_sweep_netlist

reset-sweep-netlist: $(BUILD)/final.v
	mkdir -p $(SWEEP_NETLIST)
	printf '%s\n' $(CELL_MODELS) $(abspath $< $(SWEEP_BENCH)) > $(SWEEP_NETLIST)/files.f
	$(call NETLIST_SIMULATE,tb_reset_sweep,$(SWEEP_NETLIST)/files.f) > $(SWEEP_NETLIST)/sweep.log 2>&1; status=$$?; \
	    tail -4 $(SWEEP_NETLIST)/sweep.log; [ $$status -eq 0 ] && [ "$$(tail -1 $(SWEEP_NETLIST)/sweep.log)" = "SWEEP PASS" ]

# ----------------------------------------------------------------------------
# Metal-only ECO on the routed layout
# ----------------------------------------------------------------------------

# The patches in eco/ make a revised copy of the sources, whose synthesis gives the logic
# that the ECO stage builds from spare cells on the routed layout in $(BUILD). With no
# patch, the copy equals the sources, no end point changes and the layout stays as it is.
ECO_BUILD     := build/$(DESIGN)_eco
ECO_TREE      := $(ECO_BUILD)/tree
ECO_CONFIG    := signoff/$(DESIGN)_eco.toml
ECO_PATCHES   := $(sort $(wildcard eco/*.patch))
ECO_SOURCES   := design.json rtl tb tests model constraints
ECO_SDC       := $(ECO_TREE)/constraints/$(DESIGN)_func.sdc
ECO_SHIFT_SDC := $(ECO_TREE)/constraints/$(DESIGN)_shift.sdc
ECO_LIBERTY   := $(CELL_LIB) $(SRAM_LIB)
# Every unit region holds spare clusters. Fixes that meet in one term are found in turn,
# the chains keep their scan inputs, and the project's synthesis maps the patch logic.
ECO_REGIONS   := axi,regs,code,outq,combiner,filter,$(subst $(eval) ,,$(foreach n,0 1 2 3 4 5,finger_$(n),))mrc_0,mrc_1,mrc_2,mrc_3
ECO_OPTIONS   := --cover --keep-scan-pins --buffered-inputs --pair-by-output --map-command "$(ECO_MAP)"
ECO_POINTS    ?= POINTS=scripts/ready_cut_paths.txt SDC=$(ECO_SDC)

.PHONY: eco-tree eco-synth eco-patch eco eco-final eco-views eco-check-views eco-equiv eco-picture eco-paths \
        eco-check-lef eco-release eco-signoff-run eco-scan-shift eco-four-state eco-gating eco-power-final \
        check-lef pin-buffers reset-sweep-netlist paths port-margins reset-clear path-classes clock-trace

eco-tree:  $(ECO_BUILD)/design.json
eco-synth: $(ECO_BUILD)/synth.v
eco-patch: $(ECO_BUILD)/patch.tsv
eco:       $(ECO_BUILD)/final.def
eco-final: $(ECO_BUILD)/final.gds

# The copy's build rules stand apart from those of the layout, which a sub-make runs with
# BUILD set to the ECO's folder.
ifneq ($(BUILD),$(ECO_BUILD))

$(ECO_BUILD)/tree.hash: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_SOURCES) -type f | sort))

# A patch that does not apply cleanly stops the build
$(ECO_BUILD)/design.json: $(ECO_BUILD)/tree.hash scripts/eco_design.py
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_SOURCES) $(ECO_TREE)
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -d $(ECO_TREE) --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --tree $(ECO_TREE) --output $@

# Synthesis reads the copy's RTL alone, so a change of its tests does not rerun it
ECO_RTL = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/design.json)

$(ECO_BUILD)/synth.hash: $(ECO_BUILD)/design.json FORCE
	$(call stamp,$(ECO_RTL) tools/synth.tcl $(ECO_SDC),FINGERS=$(FINGERS))

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.hash
	$(SYNTHESIZE) $(ECO_TREE)/design.json $(FINGERS) $(ECO_SDC) $(ECO_BUILD) > $(ECO_BUILD)/synth.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	@grep -h "cells\|area\|slack" $(ECO_BUILD)/synth_results.rpt

# The logic patch: changed cones, cut where the layout has the same logic, mapped onto
# spares found by kind and distance
$(ECO_BUILD)/patch.hash: $(ECO_BUILD)/synth.v $(BUILD)/final.def FORCE
	$(call stamp,$(ECO_BUILD)/synth.v $(BUILD)/synth.v $(BUILD)/final.v $(BUILD)/final.def scripts/eco_patch.py,$(ECO_REGIONS)$(ECO_OPTIONS))

$(ECO_BUILD)/patch.tsv: $(ECO_BUILD)/patch.hash
	python3 scripts/eco_patch.py --start $(BUILD)/final.v --start-def $(BUILD)/final.def \
	    --old-synth $(BUILD)/synth.v --new-synth $(ECO_BUILD)/synth.v \
	    $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) --hold scan_en=0 \
	    --inserted scan_out --regions $(ECO_REGIONS) $(ECO_OPTIONS) --patch $@ --report $(ECO_BUILD)/patch.rpt \
	    --work $(ECO_BUILD)/patch > $(ECO_BUILD)/patch.log 2>&1 || { tail -20 $(ECO_BUILD)/patch.log; exit 1; }
	@grep -h "changed end points\|patch logic\|spares used\|check on" $(ECO_BUILD)/patch.rpt

$(ECO_BUILD)/eco.hash: $(ECO_BUILD)/patch.tsv $(BUILD)/final.def FORCE
	$(call stamp,$(ECO_BUILD)/patch.tsv $(BUILD)/route.odb flow/settings.tcl flow/eco.tcl $(ECO_SDC))

# The routed database with the patch, wires drawn again on the touched nets
$(ECO_BUILD)/final.def: $(ECO_BUILD)/eco.hash
	BUILD_DIR=$(ECO_BUILD) START_DB=$(BUILD)/route.odb ECO_PATCH=$(ECO_BUILD)/patch.tsv ECO_SDC=$(ECO_SDC) \
	    $(ROUTER) flow/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	cp $(BUILD)/scan_chains.rpt $(ECO_BUILD)/scan_chains.rpt
	@cat $(ECO_BUILD)/route.rpt
	for corner in slow fast; do \
	    BUILD_DIR=$(ECO_BUILD) CORNER=$$corner STAGE=route $(ROUTER) scripts/clock_report.tcl \
	        > $(ECO_BUILD)/clock_route_$$corner.log 2>&1 || { tail -20 $(ECO_BUILD)/clock_route_$$corner.log; exit 1; }; \
	done
	@cat $(ECO_BUILD)/clock_route_slow.rpt $(ECO_BUILD)/clock_route_fast.rpt

$(ECO_BUILD)/finish.hash: $(ECO_BUILD)/final.def FORCE
	$(call stamp,$< flow/finish.py $(DESIGN_JSON))

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/finish.hash
	python3 flow/finish.py --design $(DESIGN_JSON) --def $(ECO_BUILD)/final.def --gds $@ --png $(ECO_BUILD)/layout.png \
	    > $(ECO_BUILD)/finish.log 2>&1 || { tail -20 $(ECO_BUILD)/finish.log; exit 1; }
	@tail -2 $(ECO_BUILD)/finish.log

endif

# The spares that the ECO took and the wires that it drew
eco-picture: $(ECO_BUILD)/final.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $(ECO_BUILD)/final.def --patch $(ECO_BUILD)/patch.tsv \
	    --png $(ECO_BUILD)/eco.png --width 600

# Slack through named end points at both corners (by default the core_rst_n cut of the
# readies), from the parasitics of the ECO configuration's last sign-off run
ECO_PARASITICS ?= build/signoff/$(DESIGN)_eco/parasitics

eco-paths: $(ECO_BUILD)/final.def
	for corner in slow fast; do \
	    spef=$$(ls $(ECO_PARASITICS)/$${corner}_*.spef) || exit 1; \
	    CORNER=$$corner DATABASE=$(ECO_BUILD)/route.odb SPEF=$$spef REPORT=$(ECO_BUILD)/paths_$$corner.tsv $(ECO_POINTS) \
	        $(ROUTER) scripts/eco_paths.tcl > $(ECO_BUILD)/paths_$$corner.log 2>&1 \
	        || { tail -20 $(ECO_BUILD)/paths_$$corner.log; exit 1; }; \
	done
	@cat $(ECO_BUILD)/paths_slow.tsv; tail -n +2 $(ECO_BUILD)/paths_fast.tsv

# The same on the layout itself, from the parasitics of its last sign-off run
PARASITICS ?= build/signoff/$(NAME)/parasitics

paths: $(BUILD)/final.def
	for corner in slow fast; do \
	    spef=$$(ls $(PARASITICS)/$${corner}_*.spef) || exit 1; \
	    CORNER=$$corner DATABASE=$(BUILD)/route.odb SPEF=$$spef REPORT=$(BUILD)/paths_$$corner.tsv \
	        POINTS=scripts/ready_cut_paths.txt $(ROUTER) scripts/eco_paths.tcl > $(BUILD)/paths_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/paths_$$corner.log; exit 1; }; \
	done
	@cat $(BUILD)/paths_slow.tsv; tail -n +2 $(BUILD)/paths_fast.tsv

# The symbol port's clear by core_rst_n, through the flops' reset-to-output arcs, at the
# second core_clk edge after the one from which core_rst_n falls, with the port's output
# budget (specification, section 21.4). CLEAR_EDGE=1 asks for the first edge.
CLEAR_EDGE ?= 2

reset-clear: $(BUILD)/final.def
	for corner in slow fast; do \
	    CORNER=$$corner EDGE=$(CLEAR_EDGE) DATABASE=$(BUILD)/route.odb SPEF=$(BUILD)/final.spef \
	        REPORT=$(BUILD)/reset_clear_$$corner.tsv $(ROUTER) scripts/reset_clear.tcl > $(BUILD)/reset_clear_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/reset_clear_$$corner.log; exit 1; }; \
	done
	@cat $(BUILD)/reset_clear_slow.tsv; tail -n +2 $(BUILD)/reset_clear_fast.tsv
	@awk -F'\t' 'FNR > 1 && $$5 + 0 < 0 { bad = 1 } END { print (bad ? "RESET CLEAR FAIL" : "RESET CLEAR PASS"); exit bad }' \
	    $(BUILD)/reset_clear_slow.tsv $(BUILD)/reset_clear_fast.tsv

# The clear of acknowledge and acknowledge_rdata by core_rst_n at the AXI registers that
# sample them, through the core-side synchronizer and the flops' reset-to-output arcs:
# setup at the first axi_clk edge after the fall, hold at the edge from which it falls
# (td_rake Interface Specification, section 9). It times the routed database as it stands,
# like the views, and each corner gives one row for each check.
CLEAR_AXI_REPORTS := $(BUILD)/reset_clear_axi_slow.tsv $(BUILD)/reset_clear_axi_fast.tsv

.PHONY: reset-clear-axi

reset-clear-axi:
	@for file in $(BUILD)/route.odb $(BUILD)/final.spef; do [ -s $$file ] || { echo "reset-clear-axi: $$file missing, run make final"; exit 1; }; done
	rm -f $(CLEAR_AXI_REPORTS)
	for corner in slow fast; do \
	    CORNER=$$corner DATABASE=$(BUILD)/route.odb SPEF=$(BUILD)/final.spef REPORT=$(BUILD)/reset_clear_axi_$$corner.tsv \
	        $(ROUTER) scripts/reset_clear_axi.tcl > $(BUILD)/reset_clear_axi_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/reset_clear_axi_$$corner.log; echo "RESET CLEAR AXI FAIL"; exit 1; }; \
	done
	@cat $(BUILD)/reset_clear_axi_slow.tsv; tail -n +2 $(BUILD)/reset_clear_axi_fast.tsv
	@awk -F'\t' 'FNR > 1 { rows++; if ($$6 !~ /^-?[0-9]+\.[0-9]+$$/ || $$6 + 0 < 0) bad = 1 } \
	    END { bad = bad || rows != 4; print (bad ? "RESET CLEAR AXI FAIL" : "RESET CLEAR AXI PASS"); exit bad }' \
	    $(CLEAR_AXI_REPORTS)

# The fall of axi_rst_n at the AXI request and the ready outputs (td_rake Interface
# Specification, section 9): the request sees a fall at an edge if it came LEAD_LIMIT_NS
# or more before it, the readies fall no earlier than the request sees the fall and within
# READY_LIMIT_NS, and a payload that a master's reset changes is never taken. One session
# a corner on the routed database as it stands.
LEAD_LIMIT_NS     := 3.0
READY_LIMIT_NS    := 6.0
FALL_AXI_REPORTS  := $(BUILD)/reset_fall_axi_slow.tsv $(BUILD)/reset_fall_axi_fast.tsv

.PHONY: reset-fall-axi

reset-fall-axi:
	@for file in $(BUILD)/route.odb $(BUILD)/final.spef; do [ -s $$file ] || { echo "reset-fall-axi: $$file missing, run make final"; exit 1; }; done
	rm -f $(FALL_AXI_REPORTS)
	for corner in slow fast; do \
	    CORNER=$$corner DATABASE=$(BUILD)/route.odb SPEF=$(BUILD)/final.spef REPORT=$(BUILD)/reset_fall_axi_$$corner.tsv \
	        LEAD_LIMIT_NS=$(LEAD_LIMIT_NS) $(ROUTER) scripts/reset_fall_axi.tcl > $(BUILD)/reset_fall_axi_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/reset_fall_axi_$$corner.log; echo "RESET FALL AXI FAIL"; exit 1; }; \
	done
	@cat $(BUILD)/reset_fall_axi_slow.tsv; tail -n +2 $(BUILD)/reset_fall_axi_fast.tsv
	@awk -F'\t' -v ready=$(READY_LIMIT_NS) 'FNR > 1 { rows++; \
	    for (i = 2; i <= 7; i++) if ($$i !~ /^-?[0-9]+\.[0-9]+$$/) bad = 1; \
	    if ($$2 + 0 > $$3 + 0 || $$5 + 0 > ready + 0 || $$6 + 0 < 0 || $$7 + 0 < 0) bad = 1 } \
	    END { bad = bad || rows != 2; print (bad ? "RESET FALL AXI FAIL" : "RESET FALL AXI PASS"); exit bad }' \
	    $(FALL_AXI_REPORTS)

# Worst setup and hold of each path class (scripts/path_classes.txt) at both corners, from
# the parasitics of the last sign-off run, for the comparison of layouts and grades
path-classes: $(BUILD)/final.def
	for corner in slow fast; do \
	    spef=$$(ls $(PARASITICS)/$${corner}_*.spef) || exit 1; \
	    CORNER=$$corner DATABASE=$(BUILD)/route.odb SPEF=$$spef REPORT=$(BUILD)/classes_$$corner.tsv \
	        POINTS=scripts/path_classes.txt $(ROUTER) scripts/eco_paths.tcl > $(BUILD)/classes_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/classes_$$corner.log; exit 1; }; \
	done
	@cat $(BUILD)/classes_slow.tsv; tail -n +2 $(BUILD)/classes_fast.tsv

# The clock trees by level, region and unit gate, with the port registers' arrivals and
# the tree cells' power at full toggle rate, from the routed database at the slow corner
CLOCK_TRACE := $(BUILD)/clock_trace

clock-trace: $(BUILD)/final.def
	mkdir -p $(CLOCK_TRACE)
	OUTPUT=$(CLOCK_TRACE)/tree $(ROUTER) scripts/clock_levels.tcl > $(CLOCK_TRACE)/trace.log 2>&1 \
	    || { tail -20 $(CLOCK_TRACE)/trace.log; exit 1; }
	python3 scripts/clock_tables.py $(NAME) $(CLOCK_TRACE)/tree > $(CLOCK_TRACE)/trace.md
	@grep -A4 "core_clk by region" $(CLOCK_TRACE)/trace.md | tail -1; grep "all registers\|total tree" $(CLOCK_TRACE)/trace.md

# Worst slack of each port group with the router's extraction, for the integration notes
port-margins: $(BUILD)/final.def
	for corner in slow fast; do \
	    CORNER=$$corner DATABASE=$(BUILD)/route.odb SPEF=$(BUILD)/final.spef REPORT=$(BUILD)/ports_$$corner.tsv \
	        POINTS=scripts/port_margin_paths.txt $(ROUTER) scripts/eco_paths.tcl > $(BUILD)/ports_$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/ports_$$corner.log; exit 1; }; \
	done
	@cat $(BUILD)/ports_slow.tsv; tail -n +2 $(BUILD)/ports_fast.tsv

# Hand-off views of the ECO'd layout, with the copy's constraints, read back as for the layout
ECO_VIEWS := BUILD=$(ECO_BUILD) FUNC_SDC=$(ECO_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC)

eco-views: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory $(ECO_VIEWS) views

eco-check-views: eco-views
	$(MAKE) --no-print-directory $(ECO_VIEWS) check-views

eco-check-lef: eco-views
	python3 scripts/lef_pins.py $(PIN_REFERENCE) $(ECO_BUILD)/views/$(DESIGN).lef

# The layout, the ECO on it, the whole run of the ECO configuration, and the project's own
# checks on the ECO'd layout with the copy's testbench and model
ECO_CHECKS        := BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_BUILD)/design.json MODEL_DIR=$(ECO_TREE)/model \
                     CHECK_NETLIST=$(ECO_BUILD)/final.v FUNC_SDC=$(ECO_SDC) SHIFT_SDC=$(ECO_SHIFT_SDC) \
                     SWEEP_BENCH=$(ECO_TREE)/tb/tb_reset_sweep.sv
ECO_SIGNOFF_STEPS := eco-signoff-run eco-scan-shift eco-four-state eco-gating eco-power-final eco-check-views \
                     eco-check-lef eco-reset-sweep-netlist

eco-release:
	$(MAKE) eco-final
	$(MAKE) eco-views
	$(MAKE) -k $(ECO_SIGNOFF_STEPS)

eco-signoff-run: $(ECO_BUILD)/final.gds
	signoff run $(ECO_CONFIG) $(SIGNOFF_BARS) --out build/signoff/$(DESIGN)_eco -j $(SIGNOFF_CORES)

eco-scan-shift eco-four-state eco-gating eco-power-final eco-reset-sweep-netlist: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory $(ECO_CHECKS) $(@:eco-%=%)

# The ECO'd routed netlist against the copy's RTL, with scan_en held at 0
eco-equiv: $(ECO_BUILD)/final.gds
	$(MAKE) --no-print-directory $(ECO_CHECKS) EQUIV_NETLIST=$(ECO_BUILD)/final.v equiv
