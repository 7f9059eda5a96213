DESIGN := ddc_slice

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# LEVELS
# The slice comes in two speed grades of the same RTL, each a level with its
# own build folder, compute period, sign-off configuration and hand-off set.
# ddc_slice is the slice at 1.1 GHz and ddc_slice_1200 the 1.2 GHz grade,
# each laid out on all layers. Both keep the module name ddc_slice.
# ddc_slice_7x7 is the derivative with a 7x7 kernel, a hard macro of its own
# on a smaller die, with its own module name.
LEVEL ?= ddc_slice
ifeq ($(LEVEL),ddc_slice)
BUILD := build
export CLK_PERIOD_PS := 909
LAYOUT_FLOW ?= full
HANDOFF_COMMITTED := handoff
LAYOUT_PICTURE := doc/layout.png
GRADE_SETTINGS := flow/slice_1100.tcl
DESIGN_JSON := design.json
SPARE_VT := R
LEVEL_CHECKS :=
# The slice keeps the spares of release 1.1 in their places, and every flop
# but the spares and the reset synchronizers is on a chain.
SPARE_OPTIONS = --places handoff/spare_cells.txt --def $(CHECK_DEF)
SCAN_OPTIONS := --every-flop 'spare_*' 'DFFASRHQNx1_*'
# The drop-in comparison of the sign-off run starts from the base layers.
SIGNOFF_INPUTS := base
else ifeq ($(LEVEL),ddc_slice_1200)
BUILD := build/ddc_slice_1200
export CLK_PERIOD_PS := 833
LAYOUT_FLOW := full
HANDOFF_COMMITTED := handoff/ddc_slice_1200
LAYOUT_PICTURE := doc/layout_1200.png
GRADE_SETTINGS := flow/grade_1200.tcl
DESIGN_JSON := designs/ddc_slice_1200.json
# The grade clocks the window taps, context line and half-plane words only
# on a change, in its own copies of those two units.
RTL_LIST := rtl_1200/files.f
SPARE_VT := SL
# The grade keeps the spares of release 1.1 in their places at SLVT, and
# every flop but the spares and the reset synchronizers is on a chain.
SPARE_OPTIONS = --vt SL --places handoff/spare_cells.txt --def $(CHECK_DEF)
SCAN_OPTIONS := --every-flop 'spare_*' 'DFFASRHQNx1_*'
LEVEL_CHECKS := release-rtl-check
else ifeq ($(LEVEL),ddc_slice_7x7)
DESIGN := ddc_slice_7x7
BUILD := build/ddc_slice_7x7
export CLK_PERIOD_PS := 909
LAYOUT_FLOW := full
HANDOFF_COMMITTED := handoff/ddc_slice_7x7
LAYOUT_PICTURE := doc/layout_7x7.png
GRADE_SETTINGS := flow/derivative_7x7.tcl
DESIGN_JSON := designs/ddc_slice_7x7.json
RTL_LIST := rtl_7x7/files.f
SPARE_VT := R
SPARE_OPTIONS :=
# Every flop but the spares and the reset synchronizers is on a chain.
SCAN_OPTIONS := --every-flop 'spare_*' 'DFFASRHQNx1_*'
LEVEL_CHECKS :=
# The scan and reset benches and the testbench take the module and the
# kernel size from defines.
GATE_SIM_OPTIONS := --define DDC_DUT=$(DESIGN)
VIEW_OPTIONS := --design $(DESIGN)
FLOORPLAN_OPTIONS := --limits signoff/$(LEVEL).limits.toml
else
$(error LEVEL must be ddc_slice, ddc_slice_1200 or ddc_slice_7x7)
endif
export GRADE_SETTINGS
RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) | grep -v '^[[:space:]]*[-+]' | xargs)
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
CONSTRAINTS := $(FUNC_SDC) $(SHIFT_SDC) /opt/signoff/sdc.tcl

SYNTH_DIR ?= $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v

EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_REGISTERS ?=
EQ_DIR ?= $(BUILD)/eq
EQ_RUN = $(EQ_DIR)/$(notdir $(patsubst %/,%,$(dir $(EQ_NETLIST))))

LAYOUT_DIR := $(BUILD)/layout

# LAYOUT_FLOW full lays out the netlist from the floorplan on, as every level
# and the base layers in their own build folder do. patch connects spare
# cells of the base's final database instead, as release 1.1 did.
LAYOUT_FLOW ?= full
BASE_RTL_LIST := base/files.f
BASE_BUILD := $(BUILD)/base
BASE_LAYOUT_DIR := $(BASE_BUILD)/layout
PLACED_DIR := $(if $(filter patch,$(LAYOUT_FLOW)),$(BASE_LAYOUT_DIR),$(LAYOUT_DIR))

include tools/tools.mk
include tools/checks.mk
include tools/power.mk

.PHONY: all synth equiv floorplan place cts route eco final views port-timing-report picture clean FORCE

all: synth

# CONTENT STAMPS
# $(call content_stamp,inputs,settings) writes the hashes of the input files
# and of the settings text to the target, and leaves the file untouched when
# nothing changed. A rule that depends on such a stamp reruns on a change of
# content, not of dates. The stamp itself depends on FORCE, and on the rule
# that makes its inputs as an order-only prerequisite, so that they are up to
# date before they are hashed.
define newline


endef
define content_stamp
@mkdir -p $(@D)
@{ printf '%s\n' '$(subst ','"'"',$(strip $(subst $(newline), ; ,$2)))' | sha256sum; sha256sum $1; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

FORCE:

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.stamp: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT),$(SYNTHESIZE) $(SYNTH_VERSION) $(CLK_PERIOD_PS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.stamp
	$(SYNTHESIZE)

# EQUIVALENCE
# EQ_NETLIST names the netlist to prove against the RTL, the last synthesis
# by default.
equiv: $(EQ_RUN)/equivalent

$(EQ_RUN)/inputs.stamp: FORCE | $(EQ_NETLIST) $(SYNTH_NETLIST)
	$(call content_stamp,$(EQ_NETLIST) $(RTL_LIST) $(RTL_FILES) $(EQ_JOB) $(EQ_REGISTERS),$(CHECK_EQUIVALENCE) $(EQ_VERSION))

$(EQ_RUN)/equivalent: $(EQ_RUN)/inputs.stamp
	rm -f $@
	$(CHECK_EQUIVALENCE)
	touch $@

# RELEASE 1.1 RTL
# The grade's own RTL differs from release 1.1's only in when registers are
# clocked. Release 1.1's RTL is synthesized with the same script and proved
# against that RTL, and the grade's netlist is then proved against it register
# by register, with clock gates read as enables. With the grade's own proof of
# its netlist against its RTL, this proves the two RTL equal cycle for cycle.
RELEASE_RTL_LIST := rtl/files.f
RELEASE_RTL_BUILD := $(BUILD)/release_rtl
RELEASE_RTL_NETLIST := $(RELEASE_RTL_BUILD)/synth/$(DESIGN).v
RELEASE_EQ_NETLIST ?= $(SYNTH_NETLIST)
RELEASE_EQ_RUN := $(RELEASE_RTL_BUILD)/netlists

.PHONY: release-rtl-check
release-rtl-check: equiv
	$(MAKE) BUILD=$(RELEASE_RTL_BUILD) RTL_LIST=$(RELEASE_RTL_LIST) equiv
	$(CHECK_NETLIST_EQUIVALENCE)

# LAYOUT
# Each stage reads the previous stage's database from LAYOUT_DIR and writes
# its own there. The stage scripts take their paths from the environment.
# They source each other and the hooks, so every stage hashes all of them.
export LAYOUT_DIR
export NETLIST := $(SYNTH_NETLIST)
export SDC_FILE := $(FUNC_SDC)
# The view, picture and report scripts read the final database only, so they
# are left out and a change to them rebuilds no layout stage.
REPORT_SCRIPTS := flow/views.tcl flow/picture.tcl scripts/latency_table.tcl scripts/high_fanout.tcl scripts/endpoint_classes.tcl \
	scripts/port_timing.tcl scripts/stage_netlist.tcl scripts/stage_power.tcl
# The patch's scripts are hashed by the patch stage alone, so that a change
# to them leaves the base layers alone.
PATCH_ONLY_SCRIPTS := flow/patch.tcl scripts/eco_taps.tcl
# A level's own settings are hashed by that level's stages alone.
GRADE_ONLY_SCRIPTS := $(filter-out $(GRADE_SETTINGS),$(wildcard flow/slice_*.tcl flow/grade_*.tcl flow/derivative_*.tcl))
LAYOUT_SCRIPTS = $(filter-out $(REPORT_SCRIPTS) $(PATCH_ONLY_SCRIPTS) $(GRADE_ONLY_SCRIPTS),\
	$(wildcard flow/*.tcl scripts/*.tcl $(HOOK_DIR)/*.tcl))

floorplan: $(LAYOUT_DIR)/floorplan.odb

$(LAYOUT_DIR)/floorplan.stamp: FORCE | $(SYNTH_NETLIST)
	$(call content_stamp,flow/floorplan.tcl $(LAYOUT_SCRIPTS) $(SYNTH_NETLIST) $(CONSTRAINTS),$(PNR) $(PNR_VERSION) $(CLK_PERIOD_PS))

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.stamp
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/floorplan.log
	$(call CHECK_LAYOUT_LOG,$(LAYOUT_DIR)/floorplan.log)

place: $(LAYOUT_DIR)/place.odb

$(LAYOUT_DIR)/place.stamp: FORCE | $(LAYOUT_DIR)/floorplan.odb
	$(call content_stamp,flow/place.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/floorplan.odb $(CONSTRAINTS),$(PNR) $(PNR_VERSION) $(CLK_PERIOD_PS))

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.stamp
	$(PNR) flow/place.tcl 2>&1 | tee $(LAYOUT_DIR)/place.log
	$(call CHECK_LAYOUT_LOG,$(LAYOUT_DIR)/place.log)

cts: $(LAYOUT_DIR)/cts.odb

$(LAYOUT_DIR)/cts.stamp: FORCE | $(LAYOUT_DIR)/place.odb
	$(call content_stamp,flow/cts.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/place.odb $(CONSTRAINTS),$(PNR) $(PNR_VERSION) $(CLK_PERIOD_PS))

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.stamp
	$(PNR) flow/cts.tcl 2>&1 | tee $(LAYOUT_DIR)/cts.log

route: $(LAYOUT_DIR)/route.odb

$(LAYOUT_DIR)/route.stamp: FORCE | $(LAYOUT_DIR)/cts.odb
	$(call content_stamp,flow/route.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/cts.odb $(CONSTRAINTS),$(PNR) $(PNR_VERSION) $(CLK_PERIOD_PS))

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.stamp
	$(PNR) flow/route.tcl 2>&1 | tee $(LAYOUT_DIR)/route.log

eco: $(LAYOUT_DIR)/eco.odb

ifeq ($(LAYOUT_FLOW),full)
# The ECO stage repairs the routed database only where its extracted slack
# misses the margins in the settings, and otherwise passes it on unchanged.
$(LAYOUT_DIR)/eco.stamp: FORCE | $(LAYOUT_DIR)/route.odb
	$(call content_stamp,flow/eco.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/route.odb $(CONSTRAINTS),$(PNR) $(PNR_VERSION) $(CLK_PERIOD_PS))

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.stamp
	$(PNR) flow/eco.tcl 2>&1 | tee $(LAYOUT_DIR)/eco.log
else
# METAL-ONLY PATCH
# The changed registers' fan-in cones of the resynthesized RTL are cut at nets
# that the base already has, mapped onto the spare cells' kinds with the
# arrivals of the base as input delays, placed on the nearest free spares and
# connected by the router on the base database.
PATCH_DIR := $(LAYOUT_DIR)/patch
PATCH_SCRIPTS := scripts/eco_patch.py scripts/netlist_logic.py scripts/eco_patch_sdc.py scripts/eco_assign.py \
	scripts/eco_taps.tcl
PATCH_CELLS := NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R
# Input delays count from the registers' clock latency; the mapping keeps
# 200 ps of the period for the wires between spare clusters.
PATCH_TIMING := --period 909 --latency 200 --clock-to-output 80 --setup 60 --wire 200

$(PATCH_DIR)/inputs.stamp: FORCE | $(SYNTH_NETLIST) $(BASE_LAYOUT_DIR)/final.odb
	$(call content_stamp,$(SYNTH_NETLIST) $(BASE_LAYOUT_DIR)/final.v $(BASE_LAYOUT_DIR)/final.def $(PATCH_SCRIPTS),$(PATCH_CELLS) $(PATCH_TIMING) $(MAP_PATCH))

$(PATCH_DIR)/eco.tcl: $(PATCH_DIR)/inputs.stamp
	python3 scripts/eco_patch.py --base $(BASE_LAYOUT_DIR)/final.v --new $(SYNTH_NETLIST) \
		--liberty $(CELL_LIBS) $(MACRO_LIBS) --out $(PATCH_DIR) | tee $(PATCH_DIR)/patch.log
	TAPS_ODB=$(BASE_LAYOUT_DIR)/final.odb TAPS_SPEF=$(BASE_LAYOUT_DIR)/final.spef TAPS_NETS=$(PATCH_DIR)/tap_nets.txt \
		TAPS_OUT=$(PATCH_DIR)/tap_arrivals.txt $(PNR) scripts/eco_taps.tcl > $(PATCH_DIR)/taps.log 2>&1 \
		|| { tail -20 $(PATCH_DIR)/taps.log; exit 1; }
	python3 scripts/eco_patch_sdc.py --patch $(PATCH_DIR)/patch.json --arrivals $(PATCH_DIR)/tap_arrivals.txt \
		$(PATCH_TIMING) --out $(PATCH_DIR)/patch.sdc
	$(MAP_PATCH)
	python3 scripts/eco_assign.py --patch $(PATCH_DIR)/patch.json --mapped $(PATCH_DIR)/mapped.v \
		--base $(BASE_LAYOUT_DIR)/final.v --def $(BASE_LAYOUT_DIR)/final.def --arrivals $(PATCH_DIR)/tap_arrivals.txt \
		--tcl $@.new --report $(PATCH_DIR)/report.txt --used $(PATCH_DIR)/used.txt \
		--registers $(PATCH_DIR)/registers.txt
	mv -f $@.new $@

$(LAYOUT_DIR)/eco.stamp: FORCE | $(PATCH_DIR)/eco.tcl
	$(call content_stamp,flow/patch.tcl flow/settings.tcl $(PATCH_DIR)/eco.tcl $(BASE_LAYOUT_DIR)/final.odb $(CONSTRAINTS),$(PNR) $(PNR_VERSION) $(CLK_PERIOD_PS))

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.stamp
	BASE_LAYOUT_DIR=$(BASE_LAYOUT_DIR) PATCH_TCL=$(PATCH_DIR)/eco.tcl $(PNR) flow/patch.tcl 2>&1 | tee $(LAYOUT_DIR)/patch.log
endif

# BASE LAYERS
# The base is built in its own folder from the RTL of release 1.0.1 with the
# flow of that release. It must come out as the release did, byte for byte.
# A metal-only patch starts from it, and the slice's sign-off compares the
# ports, pins and outline of a new layout with it.
.PHONY: base
base: $(BASE_LAYOUT_DIR)/final.odb

$(BASE_LAYOUT_DIR)/final.odb: FORCE
	$(MAKE) LAYOUT_FLOW=full BUILD=$(BASE_BUILD) RTL_LIST=$(BASE_RTL_LIST) GRADE_SETTINGS= SIGNOFF_INPUTS= final

$(BASE_LAYOUT_DIR)/final.v $(BASE_LAYOUT_DIR)/final.def $(BASE_LAYOUT_DIR)/final.spef: $(BASE_LAYOUT_DIR)/final.odb

$(BASE_LAYOUT_DIR)/place.odb: FORCE
	$(MAKE) LAYOUT_FLOW=full BUILD=$(BASE_BUILD) RTL_LIST=$(BASE_RTL_LIST) GRADE_SETTINGS= SIGNOFF_INPUTS= place

final: $(LAYOUT_DIR)/final.odb

$(LAYOUT_DIR)/final.stamp: FORCE | $(LAYOUT_DIR)/eco.odb
	$(call content_stamp,flow/final.tcl $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/eco.odb $(CONSTRAINTS),$(PNR) $(PNR_VERSION) $(CLK_PERIOD_PS))

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.stamp
	$(PNR) flow/final.tcl 2>&1 | tee $(LAYOUT_DIR)/final.log

# HAND-OFF VIEWS AND PICTURE
# The hand-off set comes from the final database into one folder, whose
# contents.txt lists each file with its size and source.
export HANDOFF_DIR := $(LAYOUT_DIR)/handoff
export SHIFT_SDC_FILE := $(SHIFT_SDC)

views: $(HANDOFF_DIR)/contents.txt

VIEW_SCRIPTS := flow/views.tcl scripts/port_timing.tcl scripts/port_timing.py scripts/derate_model.py scripts/liberty.py

$(LAYOUT_DIR)/views.stamp: FORCE | $(LAYOUT_DIR)/final.odb
	$(call content_stamp,$(VIEW_SCRIPTS) $(LAYOUT_SCRIPTS) $(LAYOUT_DIR)/final.odb $(CONSTRAINTS),$(PNR) $(PNR_VERSION) $(CLK_PERIOD_PS))

$(HANDOFF_DIR)/contents.txt: $(LAYOUT_DIR)/views.stamp
	$(PNR) flow/views.tcl 2>&1 | tee $(LAYOUT_DIR)/views.log
	$(call CHECK_LAYOUT_LOG,$(LAYOUT_DIR)/views.log)

# The repository keeps each level's views in its hand-off folder, handoff/
# for release 1.1 and handoff/ddc_slice_1200/ for the 1.2 GHz grade, and the
# sign-off run checks them against the ones just built. After a layout change
# they are renewed from the build.
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_ss.lib $(DESIGN)_ff.lib $(DESIGN).v $(DESIGN)_func.sdc \
	$(DESIGN)_shift.sdc pin_order.txt scan_chains.txt spare_cells.txt

.PHONY: handoff-update

handoff-update: views
	@mkdir -p $(HANDOFF_COMMITTED)
	cp $(addprefix $(HANDOFF_DIR)/,$(COMMITTED_VIEWS)) $(HANDOFF_COMMITTED)/

# Port arcs of the timing models beside the same arcs in flat timing of the
# final database, one corner a session. The check fails on an arc that is
# optimistic against flat timing at any port, edge and corner, and on an arc
# that only one side has.
PORT_TIMING_DIR = $(CHECKS_DIR)/port_timing
PORT_TIMING_CORNERS = --corner ss $(HANDOFF_DIR)/$(DESIGN)_ss.lib $(PORT_TIMING_DIR)/flat_ss.txt \
	--corner ff $(HANDOFF_DIR)/$(DESIGN)_ff.lib $(PORT_TIMING_DIR)/flat_ff.txt

.PHONY: port-timing-flat port-timing-check

port-timing-flat:
	@mkdir -p $(PORT_TIMING_DIR)
	rm -f $(PORT_TIMING_DIR)/flat_ss.txt $(PORT_TIMING_DIR)/flat_ff.txt
	for corner in ss ff; do \
		PORT_TIMING_CORNER=$$corner PORT_TIMING_OUT=$(PORT_TIMING_DIR)/flat_$$corner.txt \
			$(PNR) scripts/port_timing.tcl > $(PORT_TIMING_DIR)/flat_$$corner.log 2>&1 \
			|| { tail -20 $(PORT_TIMING_DIR)/flat_$$corner.log; exit 1; }; \
	done

port-timing-report: port-timing-flat
	python3 scripts/port_timing.py $(PORT_TIMING_CORNERS) | tee $(PORT_TIMING_DIR)/port_timing.txt

port-timing-check: port-timing-flat
	python3 scripts/port_timing.py --check $(PORT_TIMING_CORNERS) | tee $(PORT_TIMING_DIR)/port_timing.txt

picture: $(LAYOUT_DIR)/final.png

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.odb
	openroad -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(LAYOUT_DIR)/picture.log

LAYOUT_TITLE ?= Routed layout
# The README's pictures show each level's final layout, its cells by unit and
# density, with the macros and the pins.
.PHONY: layout-picture
layout-picture: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT_DIR)/final.def
	python3 scripts/layout_picture.py $< $@ --title "$(LAYOUT_TITLE)" $(SPARES_USED)

clean:
	rm -rf $(SYNTH_DIR) $(EQ_DIR) $(LAYOUT_DIR)

# CHECKS
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
CI_DIR := $(BUILD)/ci
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants

.PHONY: ci tools-check model-test unit-test function-check floorplan-check early-check

tools-check:
	@for command in $(TOOL_COMMANDS) signoff python3; do \
		command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done

model-test:
	python3 -m unittest discover -s model
	python3 model/make_case.py --check
	python3 model/make_case.py --kernel-size 7 --check

# Unit benches of the arithmetic units and the register path, each built on
# its own and passed only on its BENCH PASS line.
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*_tb.sv)))

unit-test:
	@for bench in $(UNIT_BENCHES); do \
		rm -rf $(BUILD)/unit/$$bench; \
		mkdir -p $(BUILD)/unit/$$bench; \
		verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
			--top-module $$bench -Mdir $(BUILD)/unit/$$bench -o sim -f $(RTL_LIST) tb/models/*.sv \
			tests/unit/$$bench.sv > $(BUILD)/unit/$$bench.build.log 2>&1 \
			|| { echo "$$bench: build failed"; exit 1; }; \
		$(BUILD)/unit/$$bench/sim +verilator+quiet > $(BUILD)/unit/$$bench.log 2>&1; \
		grep -q '^BENCH PASS' $(BUILD)/unit/$$bench.log && ! grep -q 'BENCH FAIL' $(BUILD)/unit/$$bench.log \
			|| { echo "$$bench: failed"; exit 1; }; \
		echo "$$bench: passed"; \
	done

function-check:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(CI_DIR)/function -j 8

floorplan-check: $(PLACED_DIR)/place.odb
	python3 scripts/check_floorplan.py $(PLACED_DIR)/place.def$(if $(FLOORPLAN_OPTIONS), $(FLOORPLAN_OPTIONS))
	python3 scripts/check_floorplan.py tests/cases/floorplan_bad/place.def$(if $(FLOORPLAN_OPTIONS), $(FLOORPLAN_OPTIONS)) \
		--expect tests/cases/floorplan_bad/expected_failures.txt

early-check: $(PLACED_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DIR)/place.def --out $(CI_DIR)/early

# The patched netlist exists only after the patch's routing, so in the
# patch flow CI lays out the patch and checks its final netlist.
CI_NETLIST := $(if $(filter patch,$(LAYOUT_FLOW)),$(LAYOUT_DIR)/final.v,$(LAYOUT_DIR)/place.v)

# The levels run as parallel jobs, each in a make of its own with its output
# in build/ci_levels/LEVEL.log, which is printed once all have ended.
CI_LEVELS := ddc_slice ddc_slice_1200 ddc_slice_7x7
CI_LOG_DIR := build/ci_levels

ci:
	@mkdir -p $(CI_LOG_DIR)
	rm -f $(CI_LOG_DIR)/*.log $(CI_LOG_DIR)/*.failed
	for level in $(CI_LEVELS); do \
		{ $(MAKE) LEVEL=$$level ci-$$level > $(CI_LOG_DIR)/$$level.log 2>&1 || touch $(CI_LOG_DIR)/$$level.failed; } & \
	done; wait
	for level in $(CI_LEVELS); do echo "CI $$level"; cat $(CI_LOG_DIR)/$$level.log; done
	@failed=$$(ls $(CI_LOG_DIR) | sed -n 's/\.failed$$//p' | xargs); \
	if [ -n "$$failed" ]; then echo "CI failed: $$failed"; exit 1; fi; echo "CI passed: $(CI_LEVELS)"

.PHONY: ci-ddc_slice ci-ddc_slice_1200 ci-ddc_slice_7x7 ci-grade ci-derivative
ci-ddc_slice: tools-check model-test unit-test function-check floorplan-check early-check
	$(MAKE) $(if $(filter patch,$(LAYOUT_FLOW)),final patch-check,place)
	$(MAKE) reset-fanout-check CHECK_NETLIST=$(CI_NETLIST)
	$(MAKE) equiv EQ_NETLIST=$(CI_NETLIST) $(if $(filter patch,$(LAYOUT_FLOW)),EQ_REGISTERS=$(PATCH_DIR)/registers.txt)

ci-ddc_slice_1200: ci-grade

ci-ddc_slice_7x7: ci-derivative

# The 1.2 GHz grade runs the sign-off command's function checks on its own
# RTL, since its coverage window and classifier are copies of their own, and
# the equivalence proof compares its netlist only with that RTL. It is then
# placed and checked as far as CI goes: the floorplan and scan targets, the
# early sign-off run, and the equivalence proof.
ci-grade: function-check floorplan-check early-check
	$(MAKE) reset-fanout-check CHECK_NETLIST=$(LAYOUT_DIR)/place.v
	$(MAKE) equiv EQ_NETLIST=$(LAYOUT_DIR)/place.v

# The 7x7 derivative takes the same steps as the grade, on its own RTL and
# bench configuration.
ci-derivative: ci-grade

# OWN SIGN-OFF CHECKS
# What the sign-off command does not measure: the SLVT share, utilization of
# the routed database, a shift through every scan chain, unknown control
# outputs after reset, the whole testbench on the final netlist with the kit's
# logic cell models, the reach of the asynchronous reset assertion, the
# stage-by-stage delay of both latency paths, the ports of the hand-off views
# against each other, the timing models' port arcs against flat timing, the
# spare cells, and every register of the patched netlist against the
# resynthesized RTL.
CHECKS_DIR := $(BUILD)/checks
CHECK_NETLIST ?= $(LAYOUT_DIR)/final.v
CHECK_DEF ?= $(LAYOUT_DIR)/final.def
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
SPARES_USED := $(if $(filter patch,$(LAYOUT_FLOW)),--used $(PATCH_DIR)/used.txt)

.PHONY: fanout-report bad-inputs own-checks slvt-check utilization-check scan-shift-check reset-x-check gate-sim-check \
	reset-fanout-check latency-check view-check spare-check signoff

own-checks: slvt-check utilization-check scan-shift-check reset-x-check gate-sim-check reset-fanout-check latency-check view-check spare-check \
	port-timing-check $(LEVEL_CHECKS)

slvt-check:
	python3 scripts/slvt_share.py $(CHECK_NETLIST)

utilization-check:
	python3 scripts/utilization.py $(CHECK_DEF)

scan-shift-check:
	rm -rf $(CHECKS_DIR)/scan_shift
	python3 scripts/gate_sim_files.py $(CHECK_NETLIST) $(CHECKS_DIR)/scan_shift --scan-chains $(SCAN_CHAINS) $(SCAN_OPTIONS)$(if $(GATE_SIM_OPTIONS), $(GATE_SIM_OPTIONS))
	$(call GATE_SIM,$(CHECKS_DIR)/scan_shift,scripts/scan_shift_tb.sv,scan_shift_tb)

reset-x-check:
	rm -rf $(CHECKS_DIR)/reset_x
	python3 scripts/gate_sim_files.py $(CHECK_NETLIST) $(CHECKS_DIR)/reset_x$(if $(GATE_SIM_OPTIONS), $(GATE_SIM_OPTIONS))
	$(call GATE_SIM,$(CHECKS_DIR)/reset_x,scripts/reset_x_tb.sv,reset_x_tb)

gate-sim-check:
	rm -rf $(CHECKS_DIR)/gate_sim
	python3 scripts/gate_sim_files.py $(CHECK_NETLIST) $(CHECKS_DIR)/gate_sim --bench $(DESIGN_JSON)
	$(call GATE_BENCH,$(CHECKS_DIR)/gate_sim,ddc_slice_tb)

# The register port's front end acts on the assertion of rst_n without a
# synchronizer, since the compute logic enters reset within one reg_clk cycle.
# Those paths are bounded by the constraints' delay from the reset ports.
RESET_DIRECT := 'u_register_port.*'

reset-fanout-check:
	python3 scripts/reset_fanout.py $(CHECK_NETLIST) --liberty $(CELL_LIBS) $(MACRO_LIBS) --direct $(RESET_DIRECT)

latency-check:
	@mkdir -p $(CHECKS_DIR)
	LATENCY_ODB=$(LAYOUT_DIR)/final.odb LATENCY_SPEF=$(LAYOUT_DIR)/final.spef LATENCY_SDC=$(FUNC_SDC) \
		$(LATENCY_TABLE) 2>&1 | tee $(CHECKS_DIR)/latency_table.log

view-check:
	python3 scripts/check_views.py $(HANDOFF_DIR)$(if $(VIEW_OPTIONS), $(VIEW_OPTIONS))

spare-check:
	python3 scripts/check_spares.py $(CHECK_NETLIST) --scan-chains $(SCAN_CHAINS) $(SPARE_OPTIONS)

# Every register and output of the patched netlist against the resynthesized
# RTL, on random patterns. The proof is the equivalence check; this one
# names the points that differ.
PATCH_REGISTERS ?= $(PATCH_DIR)/registers.txt

patch-check:
	python3 scripts/eco_patch.py --check --base $(CHECK_NETLIST) --new $(SYNTH_NETLIST) \
		--registers $(PATCH_REGISTERS) --liberty $(CELL_LIBS) $(MACRO_LIBS)

# The patch's flip-flops are on no scan chain. This counts what scan no
# longer reaches.
.PHONY: patch-scan-report
patch-scan-report:
	python3 scripts/patch_scan_coverage.py $(CHECK_NETLIST) --used $(PATCH_DIR)/used.txt \
		--liberty $(CELL_LIBS) $(MACRO_LIBS)

# Each own check must fail on a bad input. The gate-level checks get theirs
# from the final netlist itself: two scan inputs of chain 3 swapped, the
# register-port front end cut off from both resets, an aligner register
# fed from its neighbour's data input, and the compute reset taken from the
# synchronizer without its retiming flop. The view check
# gets a copy of the hand-off pin order with cov_valid and cov_sof swapped.
# The port timing check gets both models as the writer left them, before the
# derates, beside the flat arcs that the views were corrected against. The
# spare check gets the final netlist with one spare inverter resized. The
# stream cases of the early line start run on the RTL of release 1.0.1.
BAD_DIR := $(CHECKS_DIR)/bad
# The bench run that sweeps rst_n across an access must fail once the
# register port no longer sees the compute reset.
RESET_ACCESS_RUN = $(shell python3 -c 'import json, sys; print(*[p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] \
	if "reset_access" in p])' $(DESIGN_JSON))

bad-inputs:
	@mkdir -p $(BAD_DIR)
	! python3 scripts/slvt_share.py tests/cases/slvt_share_bad/netlist.v
	! python3 scripts/utilization.py tests/cases/utilization_bad/final.def
	python3 scripts/make_bad_netlist.py swap-scan $(CHECK_NETLIST) $(BAD_DIR)/scan_swapped.v --scan-chains $(SCAN_CHAINS)
	! $(MAKE) scan-shift-check CHECK_NETLIST=$(BAD_DIR)/scan_swapped.v CHECKS_DIR=$(BAD_DIR)
	python3 scripts/make_bad_netlist.py remove-reset $(CHECK_NETLIST) $(BAD_DIR)/reset_removed.v
	! $(MAKE) reset-x-check CHECK_NETLIST=$(BAD_DIR)/reset_removed.v CHECKS_DIR=$(BAD_DIR)
	python3 scripts/make_bad_netlist.py move-data $(CHECK_NETLIST) $(BAD_DIR)/data_moved.v
	! $(MAKE) gate-sim-check CHECK_NETLIST=$(BAD_DIR)/data_moved.v CHECKS_DIR=$(BAD_DIR)
	grep -q '^MISMATCH' $(BAD_DIR)/gate_sim/test=workload.log
	python3 scripts/make_bad_netlist.py bypass-retime $(CHECK_NETLIST) $(BAD_DIR)/retime_bypassed.v
	! $(MAKE) reset-fanout-check CHECK_NETLIST=$(BAD_DIR)/retime_bypassed.v
	! $(MAKE) latency-check FUNC_SDC=tests/cases/latency_slow_clock/func.sdc CHECKS_DIR=$(BAD_DIR)
	sed -e 's/^cov_valid /swapped /' -e 's/^cov_sof /cov_valid /' -e 's/^swapped /cov_sof /' \
		$(HANDOFF_DIR)/pin_order.txt > $(BAD_DIR)/pin_order_swapped.txt
	! python3 scripts/check_views.py $(HANDOFF_DIR)$(if $(VIEW_OPTIONS), $(VIEW_OPTIONS)) --pin-order $(BAD_DIR)/pin_order_swapped.txt 2>&1 \
		| tee $(BAD_DIR)/view_check.log
	grep -q 'west-to-east order' $(BAD_DIR)/view_check.log
	sed -e 's/^\( *\)INVx1_ASAP7_75t_$(SPARE_VT) spare_00_inv_0 /\1INVx2_ASAP7_75t_$(SPARE_VT) spare_00_inv_0 /' \
		$(CHECK_NETLIST) > $(BAD_DIR)/spare_resized.v
	! $(MAKE) spare-check CHECK_NETLIST=$(BAD_DIR)/spare_resized.v 2>&1 | tee $(BAD_DIR)/spare_check.log
	grep -q 'spare_00_inv_0 is INVx2' $(BAD_DIR)/spare_check.log
	! python3 scripts/port_timing.py --check \
		--corner ss $(LAYOUT_DIR)/views_ss_raw.lib $(LAYOUT_DIR)/views_ss_flat.txt \
		--corner ff $(LAYOUT_DIR)/views_ff_raw.lib $(LAYOUT_DIR)/views_ff_flat.txt \
		> $(BAD_DIR)/port_timing_check.log
	grep -m 1 '^ss result output_max .*optimistic by' $(BAD_DIR)/port_timing_check.log
	grep -m 1 '^ff result output_max .*optimistic by' $(BAD_DIR)/port_timing_check.log
	grep 'PORT TIMING CHECK FAILED' $(BAD_DIR)/port_timing_check.log
	sed -e "s/\.SETN   (rst_n)/.SETN   (1'b1)/" -e "s/\.RESETN (rst_n)/.RESETN (1'b1)/" rtl/ddc_register_port.sv \
		> $(BAD_DIR)/ddc_register_port.sv
	test "$$(grep -c "(1'b1)" $(BAD_DIR)/ddc_register_port.sv)" -eq 4
	sed -e 's|^rtl/ddc_register_port.sv|$(BAD_DIR)/ddc_register_port.sv|' $(RTL_LIST) > $(BAD_DIR)/reset_tied_off.f
	! DESIGN_JSON=$(DESIGN_JSON) BUILD_DIR=$(BAD_DIR)/reset_tied_off scripts/run_cases.sh $(BAD_DIR)/reset_tied_off.f \
		"$(RESET_ACCESS_RUN)" 2>&1 | tee $(BAD_DIR)/reset_tied_off.log
	grep -q '^MISMATCH run reset_access' $(BAD_DIR)/reset_tied_off.log
	$(MAKE) bad-inputs-$(LEVEL)
	@echo "every own check failed on its bad input"

.PHONY: bad-inputs-ddc_slice bad-inputs-ddc_slice_1200 bad-inputs-ddc_slice_7x7

bad-inputs-ddc_slice: bad-inputs-scan-spares
	! BUILD_DIR=$(BAD_DIR)/cases_base scripts/run_cases.sh $(BASE_RTL_LIST) +test=model_case \
		+test=lines,spoiled_end,line_starts 2>&1 | tee $(BAD_DIR)/cases_base.log
	grep -q 'model_case on $(BASE_RTL_LIST): failed' $(BAD_DIR)/cases_base.log

# The grade's proof against the release RTL gets a synthesized netlist with
# one data input of the aligner moved.
bad-inputs-ddc_slice_1200: bad-inputs-scan-spares
	python3 scripts/make_bad_netlist.py move-data $(SYNTH_NETLIST) $(BAD_DIR)/synth_data_moved.v
	! $(MAKE) release-rtl-check RELEASE_EQ_NETLIST=$(BAD_DIR)/synth_data_moved.v 2>&1 | tee $(BAD_DIR)/release_rtl.log
	grep -q 'u_aligner.aligned_t_s8\[0\]' $(BAD_DIR)/release_rtl.log

# Where every flop is on a chain and the spares keep their places, the scan
# check gets the final netlist with one more flip-flop, on no chain, and the
# spare check a final DEF with one spare moved east.
.PHONY: bad-inputs-scan-spares
bad-inputs-scan-spares:
	python3 scripts/make_bad_netlist.py add-flop $(CHECK_NETLIST) $(BAD_DIR)/flop_added.v
	! $(MAKE) scan-shift-check CHECK_NETLIST=$(BAD_DIR)/flop_added.v CHECKS_DIR=$(BAD_DIR) 2>&1 \
		| tee $(BAD_DIR)/scan_every_flop.log
	grep -q 'flops are on no scan chain' $(BAD_DIR)/scan_every_flop.log
	sed -e 's/^\( *- spare_00_inv_0 [A-Za-z0-9_]* + [A-Z]* ( \)\([0-9]*\) /\1\2000 /' $(CHECK_DEF) > $(BAD_DIR)/spare_moved.def
	! $(MAKE) spare-check CHECK_DEF=$(BAD_DIR)/spare_moved.def 2>&1 | tee $(BAD_DIR)/spare_places.log
	grep -q 'spare_00_inv_0 is .* in the layout' $(BAD_DIR)/spare_places.log

# The derivative's scan check gets the final netlist with one more flip-flop,
# on no chain.
bad-inputs-ddc_slice_7x7:
	python3 scripts/make_bad_netlist.py add-flop $(CHECK_NETLIST) $(BAD_DIR)/flop_added.v
	! $(MAKE) scan-shift-check CHECK_NETLIST=$(BAD_DIR)/flop_added.v CHECKS_DIR=$(BAD_DIR) 2>&1 \
		| tee $(BAD_DIR)/scan_every_flop.log
	grep -q 'flops are on no scan chain' $(BAD_DIR)/scan_every_flop.log

# Setup endpoints of the final layout, at its own period, that a target
# period would fail, by unit, latency edge and class (SRAM, clock gate,
# crossing, port). The closure plan of the 1.2 GHz grade read release 1.1 at
# a target of 833 ps.
ENDPOINT_TARGET_PS ?= $(CLK_PERIOD_PS)
ENDPOINT_DIR = $(CHECKS_DIR)/endpoint_classes

.PHONY: endpoint-classes
endpoint-classes:
	@mkdir -p $(ENDPOINT_DIR)
	CLASSES_ODB=$(LAYOUT_DIR)/final.odb CLASSES_SPEF=$(LAYOUT_DIR)/final.spef CLASSES_SDC=$(FUNC_SDC) \
		PLAN_DIR=$(ENDPOINT_DIR) TARGET_PERIOD_PS=$(ENDPOINT_TARGET_PS) \
		$(PNR) scripts/endpoint_classes.tcl > $(ENDPOINT_DIR)/endpoint_classes.log 2>&1 \
		|| { tail -20 $(ENDPOINT_DIR)/endpoint_classes.log; exit 1; }
	python3 scripts/endpoint_classes.py $(ENDPOINT_DIR)

# The registers with the most loads and their slack at placement, for the
# record of register duplication.
fanout-report: $(LAYOUT_DIR)/place.odb
	@mkdir -p $(CHECKS_DIR)
	$(PNR) scripts/high_fanout.tcl 2>&1 | tee $(CHECKS_DIR)/high_fanout.log

# STAGE POWER
# Power of one layout stage (STAGE: place, cts, route, eco or final) at the
# typical corner, from the workload's activity on the stage's own netlist, in
# $(LAYOUT_DIR)/power/STAGE.txt. The window starts at the frames_start_ns
# line of a run of the bench on the RTL, and every gate run must print the
# same line. The target reads the stage's database as it is and never
# rebuilds it.
# The simulator's activity recording slows down with its length, and a whole
# window of 232 us did not finish in 44 CPU minutes, so the figure takes the
# first POWER_SAMPLE_NS of the window, cut into slices of POWER_SLICE_NS. Each
# slice is recorded by a run of its own from time zero, and the slices are
# summed. A net that is high at the start of a slice gains one toggle there.
STAGE ?= final
POWER_SAMPLE_NS ?= 30000
POWER_SLICE_NS ?= 10000
POWER_DIR = $(LAYOUT_DIR)/power/$(STAGE)
POWER_WINDOW := $(LAYOUT_DIR)/power/window.txt
POWER_WORKLOAD = +test=workload +rows=256 +period_ns=$(shell awk 'BEGIN { printf "%g", $(CLK_PERIOD_PS) / 1000 }')
POWER_BENCH_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	$(DESIGN_JSON))
# The RTL run of the window reads the level's file list behind the bench
# defines of its design file (the derivative's kernel size and module), as the
# sign-off command's bench does; the gate runs get them from gate_sim_files.py.
POWER_RTL_LIST := $(LAYOUT_DIR)/power/rtl_files.f

.PHONY: stage-power

$(POWER_RTL_LIST): $(RTL_LIST) $(DESIGN_JSON)
	mkdir -p $(@D)
	python3 -c 'import json, sys; [print("+define+" + d) for d in json.load(open(sys.argv[1]))["bench"].get("defines") or []]' \
		$(DESIGN_JSON) > $@.new
	cat $(RTL_LIST) >> $@.new
	mv -f $@.new $@

$(POWER_WINDOW): $(POWER_RTL_LIST) $(RTL_FILES) $(POWER_BENCH_FILES)
	$(call POWER_WINDOW_SIM,$(@D),$(POWER_WORKLOAD))
	grep '^FIGURE frames_' $(@D)/rtl.log > $@.new
	test "$$(wc -l < $@.new)" -eq 2 || { echo "no window in $(@D)/rtl.log"; exit 1; }
	mv -f $@.new $@

stage-power: $(POWER_WINDOW)
	test -e $(LAYOUT_DIR)/$(STAGE).odb || { echo "no database $(LAYOUT_DIR)/$(STAGE).odb"; exit 1; }
	rm -rf $(POWER_DIR) $(POWER_DIR).txt
	mkdir -p $(POWER_DIR)
	POWER_STAGE=$(STAGE) POWER_DIR=$(POWER_DIR) $(PNR) scripts/stage_netlist.tcl > $(POWER_DIR)/netlist.log 2>&1 \
		|| { tail -n 20 $(POWER_DIR)/netlist.log; exit 1; }
	python3 scripts/gate_sim_files.py $(POWER_DIR)/netlist.v $(POWER_DIR)/sim --bench $(DESIGN_JSON)
	awk -v sample=$(POWER_SAMPLE_NS) -v slice=$(POWER_SLICE_NS) '$$2 == "frames_start_ns" { from = $$3 } \
		$$2 == "frames_end_ns" { to = $$3 } END { if (from + sample < to) to = from + sample; \
		for (start = from; start < to; start += slice) print start, (start + slice < to ? start + slice : to) }' \
		$(POWER_WINDOW) > $(POWER_DIR)/sim/slices.txt
	$(call POWER_GATE_SIM,$(POWER_DIR)/sim,$(POWER_WORKLOAD))
	for log in $(POWER_DIR)/sim/slice_*.log; do grep '^FIGURE frames_start_ns' $$log | diff - <(head -n 1 $(POWER_WINDOW)) \
		|| { echo "$$log: the window starts elsewhere"; exit 1; }; done
	python3 scripts/merge_saif.py $(POWER_DIR)/sim/slice_*.saif -o $(POWER_DIR)/activity.saif \
		--duration $$(awk '{ total += ($$2 - $$1) * 1000 } END { print total }' $(POWER_DIR)/sim/slices.txt)
	POWER_STAGE=$(STAGE) POWER_DIR=$(POWER_DIR) POWER_REPORT=$(POWER_DIR).txt \
		POWER_WINDOW_NS="$$(head -n 1 $(POWER_DIR)/sim/slices.txt | cut -d' ' -f1) $$(tail -n 1 $(POWER_DIR)/sim/slices.txt | cut -d' ' -f2)" \
		$(PNR) scripts/stage_power.tcl > $(POWER_DIR)/power.log 2>&1 || { tail -n 20 $(POWER_DIR)/power.log; exit 1; }
	tail -n 1 $(POWER_DIR)/power.log

# FULL SIGN-OFF
# Every result is rebuilt from the checkout, the sign-off command runs in
# full, and the own checks run whatever its verdict; a level fails if either
# did. The levels run side by side, each with its output in
# build/signoff_levels/LEVEL.log, once the 1.1 GHz slice's final layout is
# there, since the 1.2 GHz grade is compared with it.
.PHONY: level-signoff
LEVELS_FAILED := build/levels.failed
SIGNOFF_LEVEL_DIR := build/signoff_levels
SIGNOFF_JOBS ?= 8

signoff:
	@mkdir -p $(SIGNOFF_LEVEL_DIR)
	rm -f $(LEVELS_FAILED) $(SIGNOFF_LEVEL_DIR)/*.log
	$(MAKE) LEVEL=ddc_slice final
	for level in $(CI_LEVELS); do \
		{ $(MAKE) LEVEL=$$level SIGNOFF_JOBS=4 level-signoff > $(SIGNOFF_LEVEL_DIR)/$$level.log 2>&1 \
			|| echo $$level >> $(LEVELS_FAILED); } & \
	done; wait
	for level in $(CI_LEVELS); do echo "SIGN-OFF $$level"; tail -n 40 $(SIGNOFF_LEVEL_DIR)/$$level.log; done
	@if [ -e $(LEVELS_FAILED) ]; then echo "failed: $$(xargs < $(LEVELS_FAILED))"; exit 1; fi

level-signoff: $(SIGNOFF_INPUTS) final views picture
	@mkdir -p $(CHECKS_DIR)
	rm -f $(CHECKS_DIR)/signoff.failed
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || touch $(CHECKS_DIR)/signoff.failed
	$(MAKE) -k own-checks
	$(MAKE) bad-inputs
	test ! -e $(CHECKS_DIR)/signoff.failed
