# Build of bts: synthesis, layout, hand-off views and sign-off
#
# build/ is a link to a scratch disk, made by hand. A stage is redone when the
# content of its inputs changes: each stage keeps a sha256 stamp of its input
# files and settings, and make compares stamps, not dates.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
RTL_LIST ?= rtl/files.f
SIGNOFF_CONFIG := signoff/bts.toml

include flow/config.mk
include tools/tools.mk

RTL_FILES = $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null)
NETLIST := $(BUILD)/synth/$(DESIGN).v
SDC := constraints/func.sdc
# A hook belongs to the stage that runs it, except the one that every reading of
# the constraints runs.
FLOW_COMMON := flow/setup.tcl $(SDC) $(wildcard $(LAYOUT_HOOKS)/constraints.tcl)
COMMON_SETTINGS := DESIGN THREADS MAX_FANOUT LAYOUT TECH_LEF CELL_LEFS MACRO_LEFS LAYER_RC TRACKS LIBS_SS \
    LAYOUT_DONT_USE SIGNAL_LAYERS CLOCK_LAYERS

export DESIGN BUILD THREADS SDC NETLIST
export TECH_LEF CELL_LEFS MACRO_LEFS LAYER_RC TRACKS RCX_RULES LIBS_SS LIBS_TT LIBS_FF
export DONT_USE LAYOUT_DONT_USE CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS SYNTH_EFFORT SYNTH_LEAK_PRICE
export CORE_UTILIZATION REPAIR_GROWTH DIE_ASPECT CORE_MARGIN SITE MIN_ROW_WIDTH CHANNEL ROW_HALO_X ROW_HALO_Y
export LANE_PATTERN JACOBIAN_PATTERN ELIMINATION_PATTERN TAP_CELL TAP_DISTANCE
export NORTH_PINS SOUTH_PINS PIN_LAYERS_H PIN_LAYERS_V SIGNAL_LAYERS CLOCK_LAYERS
export RAIL_WIDTH M5_STRAP M6_STRAP M7_STRAP MACRO_M5_STRAP M6_M7_CUT_PITCH
export SPARE_PREFIX SPARE_GROUPS SPARE_FAR_GROUPS SPARE_MIX SPARE_TIE_LOW SPARE_TIE_FANOUT SPARE_BIN SPARE_MAX_DISTANCE
export SCAN SCAN_MAX_CHAIN SCAN_CORE_CHAINS SCAN_FAB_CHAINS SCAN_OUT_BUFFER
export ECO_SETUP_MARGIN MAX_FANOUT FILL_CELLS PLACE_DENSITY PLACE_PAD SETUP_MARGIN HOLD_MARGIN LAYOUT_HOOKS CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_CLUSTER_SIZE

.PHONY: all synth floorplan place cts route eco final views views_test clock_report clone_list equiv layout_checks layout_checks_test checks signoff early check check_test spare_list ci clean FORCE
all: route

# content stamps
# $(call stamp_rule,NAME,FILES,SETTINGS) writes $(BUILD)/NAME.sha256, whose
# date moves only when the hash of the files and settings changes.
define stamp_rule
$(BUILD)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' $$(foreach setting,$(3),'$$(setting)=$$($$(setting))'); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
SYNTH_SETTINGS := DESIGN LIBS_SS DONT_USE CLOCK_GATE_CELL CLOCK_GATE_MIN_BITS SYNTH_EFFORT SYNTH_LEAK_PRICE SYNTHESIZE THREADS TECH_LEF CELL_LEFS MACRO_LEFS
$(eval $(call stamp_rule,synth,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC) scripts/check_slvt.py scripts/check_fanout.py,$(SYNTH_SETTINGS)))

$(NETLIST): $(BUILD)/synth.sha256
	@test -s $(RTL_LIST) || { echo "$(RTL_LIST) is missing or empty"; exit 1; }
	mkdir -p $(@D)
	RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(@D) $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -A8 '^cells' $(@D)/synth.log || true
	python3 scripts/check_slvt.py $@ | tee $(@D)/slvt.rpt

synth: $(NETLIST)

# floorplan, pins and power grid
FLOORPLAN_SETTINGS := CORE_UTILIZATION REPAIR_GROWTH DIE_ASPECT CORE_MARGIN SITE MIN_ROW_WIDTH CHANNEL \
    ROW_HALO_X ROW_HALO_Y LANE_PATTERN JACOBIAN_PATTERN ELIMINATION_PATTERN TAP_CELL TAP_DISTANCE NORTH_PINS \
    SOUTH_PINS PIN_LAYERS_H PIN_LAYERS_V RAIL_WIDTH M5_STRAP M6_STRAP M7_STRAP MACRO_M5_STRAP \
    M6_M7_CUT_PITCH SCAN SPARE_GROUPS SPARE_MIX SPARE_TIE_LOW SPARE_TIE_FANOUT $(COMMON_SETTINGS)
$(eval $(call stamp_rule,floorplan,$(NETLIST) flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON),$(FLOORPLAN_SETTINGS)))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan.sha256
	mkdir -p $(@D)
	$(LAYOUT) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || { tail -30 $(@D)/floorplan.log; exit 1; }
	grep '^Floorplan:' $(@D)/floorplan.log

floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# placement
PLACE_SETTINGS := PLACE_DENSITY PLACE_PAD SPARE_PREFIX SPARE_GROUPS SPARE_FAR_GROUPS SPARE_MIX SPARE_TIE_LOW SPARE_TIE_FANOUT SPARE_BIN SCAN SCAN_MAX_CHAIN SCAN_CORE_CHAINS SCAN_FAB_CHAINS SCAN_OUT_BUFFER \
    $(COMMON_SETTINGS)
$(eval $(call stamp_rule,place,$(BUILD)/floorplan/$(DESIGN).odb flow/place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_COMMON),$(PLACE_SETTINGS)))

$(BUILD)/place/$(DESIGN).odb: $(BUILD)/place.sha256
	mkdir -p $(@D)
	$(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 || { tail -30 $(@D)/place.log; exit 1; }
	cat $(@D)/slack.txt
	QT_QPA_PLATFORM=offscreen DEF=$(@D)/$(DESIGN).def IMAGE=$(@D)/$(DESIGN).png SPARE_IMAGE=$(@D)/$(DESIGN)_spares.png \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(@D)/picture.log 2>&1 || { tail $(@D)/picture.log; exit 1; }

place: $(BUILD)/place/$(DESIGN).odb

# clock tree
CTS_SETTINGS := SPARE_PREFIX CTS_ROOT_BUFFER CTS_BUFFERS CTS_MAX_SKEW CTS_CLUSTER_SIZE SETUP_MARGIN HOLD_MARGIN LIBS_FF $(COMMON_SETTINGS)
$(eval $(call stamp_rule,cts,$(BUILD)/place/$(DESIGN).odb flow/cts.tcl flow/spares.tcl $(FLOW_COMMON),$(CTS_SETTINGS)))

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts.sha256
	mkdir -p $(@D)
	$(LAYOUT) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -30 $(@D)/cts.log; exit 1; }
	cat $(@D)/slack.txt

cts: $(BUILD)/cts/$(DESIGN).odb

# routing
ROUTE_SETTINGS := SETUP_MARGIN HOLD_MARGIN LIBS_FF $(COMMON_SETTINGS)
$(eval $(call stamp_rule,route,$(BUILD)/cts/$(DESIGN).odb flow/route.tcl $(wildcard $(LAYOUT_HOOKS)/routed.tcl) $(FLOW_COMMON),$(ROUTE_SETTINGS)))

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route.sha256
	mkdir -p $(@D)
	$(LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	cat $(@D)/slack.txt

route: $(BUILD)/route/$(DESIGN).odb

# checks of the routed layout after detailed routing and after the ECO round
# (scripts/README.rst)
layout_checks: $(BUILD)/eco/$(DESIGN).odb
	for step in route eco; do \
	    mkdir -p $(BUILD)/$$step/checks; \
	    CHECKS_STEP=$$step $(LAYOUT) flow/checks.tcl > $(BUILD)/$$step/checks/checks.log 2>&1 || { tail -30 $(BUILD)/$$step/checks/checks.log; exit 1; }; \
	    python3 scripts/check_layout.py --build $(BUILD) --step $$step || exit 1; \
	done

# the same checks on bad inputs and on damaged copies of the routed database
layout_checks_test: $(BUILD)/route/$(DESIGN).odb
	LAYOUT="$(LAYOUT)" tests/layout_checks/run.sh $(BUILD)

# one ECO round on the routed database, ahead of fill
$(eval $(call stamp_rule,eco,$(BUILD)/route/$(DESIGN).odb flow/eco.tcl $(wildcard $(LAYOUT_HOOKS)/eco.tcl) $(FLOW_COMMON),ECO_SETUP_MARGIN $(ROUTE_SETTINGS)))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco.sha256
	mkdir -p $(@D)
	$(LAYOUT) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -30 $(@D)/eco.log; exit 1; }
	cat $(@D)/slack.txt

eco: $(BUILD)/eco/$(DESIGN).odb

# equivalence of the final layout's netlist with the RTL (tools/equiv/README.rst)
equiv: final
	EQUIV_STAGES=$(BUILD)/synth/stages tools/equiv/run.sh $(BUILD)/final/$(DESIGN).v $(BUILD)/equiv

# fill, final database and GDS
FINAL_SETTINGS := CELL_GDS RCX_RULES FILL_CELLS $(COMMON_SETTINGS)
$(eval $(call stamp_rule,final,$(BUILD)/eco/$(DESIGN).odb flow/final.tcl $(FLOW_COMMON),$(FINAL_SETTINGS)))

# The kit's layer file finds its LEFs relative to the DEF, so the GDS merge
# reads a copy that names them in full.
# $(call merge_gds,FOLDER) streams FOLDER's DEF with the cells' GDS and draws its picture
define merge_gds
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(1)/klayout.lyt
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(1)/$(DESIGN).def \
	    -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(1)/$(DESIGN).gds \
	    -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	    -rm $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || { tail $(1)/gds.log; exit 1; }
	QT_QPA_PLATFORM=offscreen DEF=$(1)/$(DESIGN).def IMAGE=$(1)/$(DESIGN).png \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(1)/picture.log 2>&1 || { tail $(1)/picture.log; exit 1; }
endef

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final.sha256
	mkdir -p $(@D)
	$(LAYOUT) flow/final.tcl > $(@D)/final.log 2>&1 || { tail -30 $(@D)/final.log; exit 1; }
	$(call merge_gds,$(@D))

final: $(BUILD)/final/$(DESIGN).gds

# hand-off views: GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC, and
# the layout's port timing in each mode and corner that the Liberty is compared
# with. VIEW_STEP names the build folder of the layout (final, or that of an
# ECO database) and VIEW_DIR where the views go.
VIEW_STEP ?= final
VIEW_DIR ?= $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
$(eval $(call stamp_rule,views_$(VIEW_STEP),$(BUILD)/$(VIEW_STEP)/$(DESIGN).gds flow/views.tcl flow/handoff_sdc.tcl constraints/shift.sdc scripts/check_views.tcl scripts/check_sdc.tcl scripts/spare_list.py $(LAYER_RC) $(FLOW_COMMON),VIEW_STEP VIEW_DIR VIEW_MODES VIEW_CORNERS VIEW_SDC_THREADS LIBS_TT LIBS_FF RCX_RULES $(COMMON_SETTINGS)))

# delivered SDC
# Each mode and corner gets its own file, because the reference pin of the port
# budgets is the register nearest the mean arrival at that corner. The corners
# of a mode run side by side, at 2 threads each, to stay within THREADS.
# The clock gates of the kit's sequential Liberty are mended as sign-off mends
# them, because OpenSTA passes no rising edge through a gate whose ENA or SE is
# held at 1, as shift holds them. The plain reads take each delivered SDC once
# as the chip team reads it, in a bare environment without the flow's variables
# or the sign-off installation.
VIEW_SDC_THREADS := 2
view_libs = $(foreach lib,$(1),$(if $(filter %.lib,$(lib)),$(VIEW_DIR)/liberty/$(notdir $(lib)),$(lib)))
VIEW_LIBS_slow = $(call view_libs,$(LIBS_SS))
VIEW_LIBS_typical = $(call view_libs,$(LIBS_TT))
VIEW_LIBS_fast = $(call view_libs,$(LIBS_FF))
export VIEW_LIBS_slow VIEW_LIBS_typical VIEW_LIBS_fast

# $(call side_by_side,LOG...): waits for the background jobs in $$pids, started
# in the order of their logs, and fails once all have ended if any failed
side_by_side = status=0; logs=($(1)); index=0; \
    for pid in $$pids; do \
        wait $$pid || { status=1; echo "failed: $${logs[$$index]}"; tail -30 $${logs[$$index]}; }; \
        index=$$((index + 1)); \
    done; \
    [ $$status -eq 0 ]

$(VIEW_DIR)/$(DESIGN).lef: $(BUILD)/views_$(VIEW_STEP).sha256
	mkdir -p $(@D) $(@D)/liberty
	rm -f $(@D)/$(DESIGN)_*.sdc $(@D)/sdc_*
	cp $(BUILD)/$(VIEW_STEP)/$(DESIGN).gds $(@D)/$(DESIGN).gds
	python3 scripts/spare_list.py --def $(BUILD)/$(VIEW_STEP)/$(DESIGN).def --out $(@D)/$(DESIGN)_spares.csv
	for lib in $(sort $(filter %.lib,$(LIBS_SS) $(LIBS_TT) $(LIBS_FF))); do \
	    perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $$lib > $(@D)/liberty/$$(basename $$lib); \
	done
	for mode in $(VIEW_MODES); do \
	    pids=; \
	    for corner in $(VIEW_CORNERS); do \
	        libs=VIEW_LIBS_$$corner; \
	        VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_LIBS="$${!libs}" VIEW_LAYOUT=$(BUILD)/$(VIEW_STEP) \
	        VIEW_SDC=$(@D)/$(DESIGN)_$${mode}_$$corner.sdc VIEW_SDC_REFERENCE=$(@D)/sdc_$${mode}_$${corner}_signoff \
	            openroad -no_init -no_splash -threads $(VIEW_SDC_THREADS) -exit flow/handoff_sdc.tcl \
	            > $(@D)/sdc_$${mode}_$${corner}_signoff.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	    $(call side_by_side,$(foreach corner,$(VIEW_CORNERS),$(@D)/sdc_$${mode}_$(corner)_signoff.log)); \
	    grep -h '^Views:' $(foreach corner,$(VIEW_CORNERS),$(@D)/sdc_$${mode}_$(corner)_signoff.log); \
	done
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    SDC=constraints/$$mode.sdc VIEW_STEP=$(VIEW_STEP) VIEW_DIR=$(@D) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	        $(LAYOUT) flow/views.tcl > $(@D)/views_$${mode}_$$corner.log 2>&1 || { tail -30 $(@D)/views_$${mode}_$$corner.log; exit 1; }; \
	    grep '^Views:' $(@D)/views_$${mode}_$$corner.log; \
	done; done
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    VIEW_STEP=$(VIEW_STEP) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_REPORT=$(@D)/timing_$${mode}_$$corner.rpt \
	        sta -no_init -no_splash -threads $(THREADS) -exit scripts/check_views.tcl \
	        > $(@D)/timing_$${mode}_$$corner.log 2>&1 || { tail -30 $(@D)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	for mode in $(VIEW_MODES); do \
	    pids=; \
	    for corner in $(VIEW_CORNERS); do \
	        libs=VIEW_LIBS_$$corner; \
	        env -i PATH="$$PATH" HOME="$$HOME" VIEW_LIBS="$${!libs}" VIEW_SDC=$(@D)/$(DESIGN)_$${mode}_$$corner.sdc \
	        VIEW_SDC_REPORT=$(@D)/sdc_$${mode}_$${corner}_plain.rpt VIEW_NETLIST=$(@D)/$(DESIGN).v VIEW_SPEF=$(@D)/$(DESIGN).spef \
	            sta -no_init -no_splash -threads $(VIEW_SDC_THREADS) -exit scripts/check_sdc.tcl \
	            > $(@D)/sdc_$${mode}_$${corner}_plain.rpt.log 2>&1 & \
	        pids="$$pids $$!"; \
	    done; \
	    $(call side_by_side,$(foreach corner,$(VIEW_CORNERS),$(@D)/sdc_$${mode}_$(corner)_plain.rpt.log)); \
	done

# each view against the layout (scripts/README.rst)
views: $(VIEW_DIR)/$(DESIGN).lef
	python3 scripts/check_views.py --build $(BUILD) --views $(VIEW_DIR) --layout $(BUILD)/$(VIEW_STEP) \
	    --prove tools/equiv/same_netlist.sh | tee $(VIEW_DIR)/check.rpt

# the same comparison on damaged copies of the views
views_test: $(VIEW_DIR)/$(DESIGN).lef
	VIEW_STEP=$(VIEW_STEP) VIEW_DIR=$(VIEW_DIR) VIEWS_PROVE=tools/equiv/same_netlist.sh tests/views/run.sh $(BUILD)

# clone list: the placed paths of the clones, and what each needs with the
# clones merged, from a placement of a copy of the RTL without them
# (scripts/README.rst)
MERGED := $(BUILD)/merged
clone_list: place
	python3 scripts/merge_clones.py rtl $(MERGED)/rtl --originals $(MERGED)/originals.csv
	sed 's|^rtl/|$(abspath $(MERGED))/rtl/|' $(RTL_LIST) > $(MERGED)/files.f
	$(MAKE) place BUILD=$(MERGED)/build RTL_LIST=$(MERGED)/files.f
	CLONE_DEF=$(BUILD)/place/$(DESIGN).def CLONE_REPORT=$(BUILD)/place/clone_paths.tsv \
	    openroad -no_init -no_splash -exit scripts/clone_paths.tcl
	CLONE_LIST=$(MERGED)/originals.csv CLONE_DEF=$(MERGED)/build/place/$(DESIGN).def \
	    CLONE_REPORT=$(MERGED)/clone_paths.tsv openroad -no_init -no_splash -exit scripts/clone_paths.tcl
	python3 scripts/clone_paths.py $(BUILD)/place/clone_paths.tsv $(MERGED)/clone_paths.tsv \
	    --run "placement with the clones merged, make clone_list"

# clock insertion delay and port-register arrival at SS, TT and FF (scripts/README.rst)
clock_report: final
	BUILD=$(BUILD) scripts/clock_report.sh $(BUILD)/clock_report

# the project's own checks on the final layout (scripts/README.rst)
checks: final
	BUILD=$(BUILD) scripts/run_checks.sh

# sign-off
# The command runs even when an own check fails, and the target fails after it.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: final
	status=0; BUILD=$(BUILD) scripts/run_checks.sh || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# The early sign-off reads the DEF after the clock tree, where the spare
# flops have their clock.
early: cts
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/cts/$(DESIGN).def

# The spare flops take their clock once the tree stands, so the floorplan
# check reads the routed DEF.
check: route
	python3 scripts/check_floorplan.py --def $(BUILD)/route/$(DESIGN).def --config flow/config.mk \
	    --lefs $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# the same check on damaged copies of the routed DEF (tests/floorplan/README.rst)
check_test: route
	tests/floorplan/run.sh $(BUILD)/route/$(DESIGN).def

# spare list of the hand-off from the final DEF; doc/spares.csv is its
# committed copy, which the own checks compare with the layout
spare_list: final
	python3 scripts/spare_list.py --def $(BUILD)/final/$(DESIGN).def --out $(BUILD)/final/spares.csv

# CI: sources, bench, coverage and mutants, the flow at full size to the final
# layout, the checks of the routed database, equivalence of the final netlist,
# the early sign-off on the DEF after the clock tree, the floorplan check with the spares and
# its test on damaged copies, the control unit bench, the port-level bench in
# both simulators and the two-lane bench
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) final
	$(MAKE) layout_checks
	$(MAKE) equiv
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/cts/$(DESIGN).def
	$(MAKE) check
	$(MAKE) check_test
	tools/unit/run_ctrl.sh $(BUILD)/unit/ctrl
	PORTS_BUILD=$(BUILD)/ports tests/top/run.sh
	tools/unit/run_lanes2.sh $(BUILD)/unit/lanes2

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/route \
	    $(BUILD)/eco $(BUILD)/final $(BUILD)/views $(BUILD)/equiv $(BUILD)/checks $(BUILD)/merged \
	    $(BUILD)/*.sha256

FORCE:
