ifeq ($(wildcard $(PDK_ROOT)/ihp-sg13g2),)
$(error PDK_ROOT must name the folder that holds ihp-sg13g2)
endif
ifeq ($(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl),)
$(error FLOW_HOME must name the OpenROAD flow folder, whose IHP wire values the layout reads)
endif

DESIGN := edelweiss
BUILD := build/$(DESIGN)
THREADS ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))
SYNTH_PARAMETERS ?=
FUNC_SDC ?= constraints/edelweiss_func.sdc
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_SRAM := $(KIT)/libs.ref/sg13g2_sram
WITHDRAWN_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
MACRO_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
IMAGE := doc/images/placed.png
ROUTED_IMAGE := doc/images/routed.png

export DESIGN BUILD THREADS FUNC_SDC ECO_EDITS ECO_SPEF

include tools/tools.mk

STAMP = python3 scripts/stamp.py
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PICTURE_GUI = QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit
GDS_MERGE = klayout -zz -r scripts/merge_gds.py
FLOW_COMMON = flow/setup.tcl flow/report.tcl flow/settings.tcl@DESIGN flow/settings.tcl@KIT $(BUILD)/kit/macros.txt \
    $(BUILD)/kit/lef.sum $(FUNC_SDC)

.PHONY: all setup synth trial floorplan pdn place cts groute route finish views eco sim equivalence function early \
    check-floorplan test-check-floorplan check-views test-check-views scan-shift fourstate hd elaboration candidates \
    bench-built test-bench-built resolver test-resolver model-check feed-points ci signoff \
    equivalence-routed equivalence-placed test-equivalence-routed eco-sources eco-synth eco-layout eco-finish \
    eco-views eco-model-check eco-function eco-scan-shift test-chain-order eco-fourstate eco-hd eco-check-floorplan \
    eco-test-check-floorplan eco-check-views eco-elaboration eco-candidates eco-bench-built eco-limit-mutants eco-equivalence-routed clean FORCE
.DELETE_ON_ERROR:

all: finish

# SETUP
setup: $(BUILD)/kit/macros.txt

# The kit's macro list without the withdrawn shapes. Each listed macro gets
# run-time copies of its LEF and of its slow, typical and fast Liberty.
# A few macro pins have their gate area given for Metal3 alone. Sign-off's
# antenna check counts it from Metal2 up, and the router's repair counts only
# what the LEF names, so the LEF copy gives the same area for Metal2 too.
# lef.sum follows the copies' content into the layout stages' stamps.
$(BUILD)/kit/macros.txt: FORCE
	@mkdir -p $(BUILD)/kit/lef $(BUILD)/kit/lib $(BUILD)/reports $(BUILD)/logs
	@for lef in $(KIT_SRAM)/lef/*.lef; do \
	    macro=$$(basename $$lef .lef); \
	    case " $(WITHDRAWN_MACROS) " in *" $$macro "*) continue ;; esac; \
	    libs="$(foreach corner,$(MACRO_CORNERS),$(KIT_SRAM)/lib/$${macro}_$(corner).lib)"; \
	    ls $$libs > /dev/null 2>&1 || continue; \
	    sed -E 's/^( *)ANTENNAGATEAREA ([0-9.]+) LAYER Metal3 ;/&\n\1ANTENNAGATEAREA \2 LAYER Metal2 ;/' $$lef \
	        > $(BUILD)/kit/lef/$$macro.lef.new; \
	    cmp -s $(BUILD)/kit/lef/$$macro.lef.new $(BUILD)/kit/lef/$$macro.lef && rm $(BUILD)/kit/lef/$$macro.lef.new \
	        || mv $(BUILD)/kit/lef/$$macro.lef.new $(BUILD)/kit/lef/$$macro.lef; \
	    for lib in $$libs; do cmp -s $$lib $(BUILD)/kit/lib/$$(basename $$lib) || cp $$lib $(BUILD)/kit/lib/; done; \
	    echo $$macro; \
	done > $@.new
	@for macro in $(WITHDRAWN_MACROS); do rm -f $(BUILD)/kit/lef/$$macro.lef $(BUILD)/kit/lib/$${macro}_*.lib; done
	@cd $(BUILD)/kit && sha256sum lef/*.lef > lef.sum.new && { cmp -s lef.sum.new lef.sum && rm lef.sum.new || mv lef.sum.new lef.sum; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.stamp: FORCE $(BUILD)/kit/macros.txt
	@$(STAMP) $@ $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) $(BUILD)/kit/macros.txt THREADS=$(THREADS) \
	    "SYNTH_PARAMETERS=$(SYNTH_PARAMETERS)"

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(synthesize)

# TRIAL SYNTHESIS
# The whole design and the resolver alone, synthesized by the flow's script
# at each value of CANDIDATES that the trial compares. The counts go to
# runs/cell-count.rst by hand, with the commit.
TRIAL_VALUES ?= 7 8 9
TRIAL := $(BUILD)/trial

trial:
	@for value in $(TRIAL_VALUES); do \
	    $(MAKE) --no-print-directory synth BUILD=$(TRIAL)/edelweiss_$$value SYNTH_PARAMETERS=CANDIDATES=$$value || exit 1; \
	    $(MAKE) --no-print-directory synth BUILD=$(TRIAL)/resolver_$$value DESIGN=resolver \
	        FUNC_SDC=constraints/resolver_trial.sdc SYNTH_PARAMETERS=CANDIDATES=$$value || exit 1; \
	done
	python3 scripts/trial_counts.py $(TRIAL) $(TRIAL_VALUES)

# FLOORPLAN
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.stamp: FORCE $(BUILD)/synth.v
	@$(STAMP) $@ $(FLOW_COMMON) $(BUILD)/synth.v flow/floorplan.tcl flow/scan_swap.tcl \
	    flow/settings.tcl@FLOORPLAN flow/settings.tcl@SCAN

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call layout,floorplan)

# POWER GRID
pdn: $(BUILD)/pdn.odb

$(BUILD)/pdn.stamp: FORCE $(BUILD)/floorplan.odb
	@$(STAMP) $@ $(FLOW_COMMON) $(BUILD)/floorplan.odb flow/pdn.tcl flow/settings.tcl@POWER_GRID

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call layout,pdn)

# PLACEMENT
place: $(BUILD)/place.odb $(IMAGE)

$(BUILD)/place.stamp: FORCE $(BUILD)/pdn.odb
	@$(STAMP) $@ $(FLOW_COMMON) $(BUILD)/pdn.odb flow/place.tcl flow/scan_stitch.tcl \
	    flow/settings.tcl@SCAN flow/settings.tcl@PLACEMENT

$(BUILD)/place.odb: $(BUILD)/place.stamp
	$(call layout,place)

$(IMAGE): $(BUILD)/place.odb flow/image.tcl
	@mkdir -p $(dir $@)
	DEF=$(BUILD)/place.def IMAGE=$@ $(PICTURE) flow/image.tcl > $(BUILD)/logs/image.log 2>&1
	@test -s $@

# CLOCK TREE
cts: $(BUILD)/cts.odb

$(BUILD)/cts.stamp: FORCE $(BUILD)/place.odb
	@$(STAMP) $@ $(FLOW_COMMON) $(BUILD)/place.odb flow/cts.tcl flow/settings.tcl@CLOCK_TREE

$(BUILD)/cts.odb: $(BUILD)/cts.stamp
	$(call layout,cts)

# GLOBAL ROUTE
groute: $(BUILD)/groute.odb

$(BUILD)/groute.stamp: FORCE $(BUILD)/cts.odb
	@$(STAMP) $@ $(FLOW_COMMON) $(BUILD)/cts.odb flow/groute.tcl flow/settings.tcl@ROUTING

$(BUILD)/groute.odb: $(BUILD)/groute.stamp
	$(call layout,groute)

# DETAILED ROUTE
route: $(BUILD)/route.odb

$(BUILD)/route.stamp: FORCE $(BUILD)/groute.odb
	@$(STAMP) $@ $(FLOW_COMMON) $(BUILD)/groute.odb flow/route.tcl flow/settings.tcl@ROUTING

$(BUILD)/route.odb: $(BUILD)/route.stamp
	$(call layout,route)

# ECO
# A repair round on the routed database with extracted wires, or with
# sign-off's parasitics (ECO_SPEF), and the ECO's own edits (ECO_EDITS) where
# they are given. Only new, resized and moved cells are placed and routed again.
ECO_INPUTS = $(ECO_EDITS) $(ECO_SPEF)
eco: $(BUILD)/eco.odb

$(BUILD)/eco.stamp: FORCE $(BUILD)/route.odb
	@$(STAMP) $@ $(FLOW_COMMON) $(BUILD)/route.odb flow/eco.tcl flow/settings.tcl@ROUTING $(ECO_INPUTS)

$(BUILD)/eco.odb: $(BUILD)/eco.stamp
	$(call layout,eco)

# FINISHING
finish: $(BUILD)/final.gds

$(BUILD)/final.stamp: FORCE $(BUILD)/eco.odb
	@$(STAMP) $@ $(FLOW_COMMON) $(BUILD)/eco.odb flow/finish.tcl flow/settings.tcl@FINISHING

$(BUILD)/final.odb: $(BUILD)/final.stamp
	$(call layout,finish)

$(BUILD)/final.gds: $(BUILD)/final.odb scripts/merge_gds.py
	$(GDS_MERGE) -rd design_def=$(BUILD)/final.def -rd macros=$(BUILD)/kit/macros.txt -rd kit=$(KIT) -rd out=$@ \
	    > $(BUILD)/logs/gds.log 2>&1

# HAND-OFF VIEWS
# The views folder holds the merged GDS beside the views. One session writes
# the abstract, the netlist and the parasitics of every corner. Each corner's
# constraints and timing model are written in sessions of their own, with
# that corner's libraries alone.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef))

views: $(VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(addprefix $(VIEWS)/$(DESIGN)_$(corner),.sdc .lib)) \
    $(VIEWS)/$(DESIGN).gds

$(VIEWS)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEW_FILES) &: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	$(call layout,views)

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN)_%.spef flow/view_constraints.tcl $(FUNC_SDC)
	CORNER=$* $(call layout,view_constraints,_$*)

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef flow/timing_model.tcl $(TIMING_MODEL_HOOK) $(FUNC_SDC)
	CORNER=$* $(call layout,timing_model,_$*)

# ECO FOR RELEASE 1.2
# Release 1.2 limits the output vectors by an ECO on the routed database of
# release 1.1, which the rules above build unchanged. The patch carries the
# RTL, model, case and bench changes into a copy of the sources, which gives
# the ECO's reference netlist, bench and own checks. The ECO's own rules are
# defined for the frozen build only, since they call make again with BUILD
# set to the ECO's folder.
ifeq ($(BUILD),build/$(DESIGN))
ECO_BUILD := build/$(DESIGN)_eco
ECO_SOURCES := $(ECO_BUILD)/sources
ECO_PATCH := eco/$(DESIGN)_eco.patch
ECO_COPIED := design.json $(sort $(shell find rtl model tb tests scripts -type f -not -path '*/__pycache__/*'))
ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(RTL))
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_IMAGE := doc/images/eco_output_register.png
ECO_SESSION = BUILD=$(ECO_BUILD) $(LAYOUT_SESSION)

eco-sources: $(ECO_SOURCES)/design.json

$(ECO_BUILD)/sources.stamp: FORCE
	@mkdir -p $(ECO_BUILD)/logs
	@$(STAMP) $@ $(ECO_PATCH) $(ECO_COPIED) eco/design_json.py

$(ECO_SOURCES)/design.json: $(ECO_BUILD)/sources.stamp
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp --parents $(ECO_COPIED) $(ECO_SOURCES)/
	patch -p1 -s -d $(ECO_SOURCES) < $(ECO_PATCH)
	python3 eco/design_json.py $(ECO_SOURCES) --out $(ECO_BUILD)/design.json

# The patched RTL is synthesized by the frozen design's rules.
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_SOURCES)/design.json FORCE
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)"

# LAYOUT
eco-layout: $(ECO_BUILD)/eco.odb

$(ECO_BUILD)/eco.stamp: FORCE $(BUILD)/final.odb $(ECO_BUILD)/synth.v
	@$(STAMP) $@ $(FLOW_COMMON) $(BUILD)/final.odb eco/eco.tcl flow/settings.tcl@ROUTING

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.stamp
	FROZEN_BUILD=$(BUILD) $(ECO_SESSION) eco/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1

# The ECO's database goes through the frozen design's finish.
eco-finish: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.stamp: FORCE $(ECO_BUILD)/eco.odb
	@$(STAMP) $@ $(FLOW_COMMON) $(ECO_BUILD)/eco.odb flow/finish.tcl flow/settings.tcl@FINISHING

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	$(ECO_SESSION) flow/finish.tcl > $(ECO_BUILD)/logs/finish.log 2>&1

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb scripts/merge_gds.py
	$(GDS_MERGE) -rd design_def=$(ECO_BUILD)/final.def -rd macros=$(ECO_BUILD)/kit/macros.txt -rd kit=$(KIT) -rd out=$@ \
	    > $(ECO_BUILD)/logs/gds.log 2>&1

# The released layout is the ECO's.
$(ROUTED_IMAGE): $(ECO_BUILD)/final.odb flow/image.tcl
	@mkdir -p $(dir $@)
	DEF=$(ECO_BUILD)/final.def IMAGE=$@ $(PICTURE) flow/image.tcl > $(ECO_BUILD)/logs/image_routed.log 2>&1
	@test -s $@

$(ECO_IMAGE): $(ECO_BUILD)/final.odb eco/image.tcl
	@mkdir -p $(dir $@)
	DEF=$(ECO_BUILD)/final.def IMAGE=$@ $(PICTURE_GUI) eco/image.tcl > $(ECO_BUILD)/logs/image_eco.log 2>&1
	@test -s $@

# HAND-OFF VIEWS OF RELEASE 1.2
ECO_VIEWS := $(ECO_BUILD)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/$(DESIGN),.lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef))

eco-views: $(ECO_VIEW_FILES) $(foreach corner,$(VIEW_CORNERS),$(addprefix $(ECO_VIEWS)/$(DESIGN)_$(corner),.sdc .lib)) \
    $(ECO_VIEWS)/$(DESIGN).gds

$(ECO_VIEWS)/$(DESIGN).gds: $(ECO_BUILD)/final.gds
	@mkdir -p $(ECO_VIEWS)
	cp $< $@

$(ECO_VIEW_FILES) &: $(ECO_BUILD)/final.odb flow/views.tcl
	@mkdir -p $(ECO_VIEWS)
	$(ECO_SESSION) flow/views.tcl > $(ECO_BUILD)/logs/views.log 2>&1

$(ECO_VIEWS)/$(DESIGN)_%.sdc: $(ECO_VIEWS)/$(DESIGN)_%.spef flow/view_constraints.tcl $(FUNC_SDC)
	CORNER=$* $(ECO_SESSION) flow/view_constraints.tcl > $(ECO_BUILD)/logs/view_constraints_$*.log 2>&1

$(ECO_VIEWS)/$(DESIGN)_%.lib: $(ECO_VIEWS)/$(DESIGN)_%.spef flow/timing_model.tcl $(TIMING_MODEL_HOOK) $(FUNC_SDC)
	CORNER=$* $(ECO_SESSION) flow/timing_model.tcl > $(ECO_BUILD)/logs/timing_model_$*.log 2>&1

# OWN CHECKS OF THE ECO
# Checks that read the RTL, the bench or the model run from the patched copy.
eco-model-check: eco-sources
	cd $(ECO_SOURCES) && python3 model/test_model.py && python3 model/generate_cases.py --check

eco-function: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_RUNS)/ci_eco_function

eco-scan-shift: $(ECO_BUILD)/final.odb $(BUILD)/final.odb
	python3 tests/scan/scan_shift.py $(ECO_BUILD)/final.v --work $(ECO_BUILD)/scan
	python3 tests/scan/chain_order.py $(BUILD)/final.v $(ECO_BUILD)/final.v

test-chain-order: $(BUILD)/final.odb
	python3 tests/scan/chain_order.py $(BUILD)/final.v $(BUILD)/final.v --faults --work $(BUILD)/chain_order_faults

eco-fourstate: eco-sources
	python3 $(ECO_SOURCES)/tests/fourstate/fourstate.py --work $(realpath $(ECO_BUILD))/fourstate

eco-hd: eco-sources
	python3 $(ECO_SOURCES)/tests/hd/hd_field.py --work $(realpath $(ECO_BUILD))/hd

# The ECO's layout is routed, so its utilization is held to the routed band.
eco-check-floorplan: $(ECO_BUILD)/eco.odb
	FLOORPLAN_STAGE=routed PLACED_DEF=$(ECO_BUILD)/eco.def openroad -no_init -exit scripts/check_floorplan.tcl

eco-test-check-floorplan: $(ECO_BUILD)/eco.odb
	FLOORPLAN_STAGE=routed python3 tests/check_floorplan/faults.py --def $(ECO_BUILD)/eco.def

eco-check-views: eco-views
	python3 tests/views/check_views.py --build $(ECO_BUILD) --work $(ECO_BUILD)/views_check

eco-elaboration: eco-sources
	python3 $(ECO_SOURCES)/tests/elaboration/check_candidates.py

eco-candidates: eco-sources
	python3 $(ECO_SOURCES)/tests/candidates/short_runs.py --work $(realpath $(ECO_BUILD))/candidates

eco-bench-built: eco-sources
	python3 $(ECO_SOURCES)/tests/bench/bench_built.py --work $(realpath $(ECO_BUILD))/bench_built

eco-limit-mutants: eco-sources
	python3 eco/limit_mutants.py --sources $(ECO_SOURCES) --work $(realpath $(ECO_BUILD))/limit_mutants

# The ECO's routed netlist, register by register, against the patched RTL.
eco-equivalence-routed: $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory equivalence-routed BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" POINTS_NETLIST=$(ECO_BUILD)/final.v
endif

# SIMULATION AND EQUIVALENCE
# The released bench refuses cases made for another value than its own
# default, so the simulation runs a copy of it set to the built value.
SIM_BENCH = $(BUILD)/sim_bench

sim:
	@mkdir -p $(BUILD)/logs
	python3 tests/bench/bench_copy.py --out $(SIM_BENCH) > $(SIM_BENCH).f
	$(simulate)

equivalence: $(BUILD)/place.odb
	$(prove)

# The routed netlist as it stands in the build, with every register bit
# compared as a point beside the ports and the macro pins. POINTS_UNITS limits
# the register points to some units (u_resolver, say), and POINTS_NETLIST
# names another netlist.
equivalence-routed:
	$(prove_points)

# CI stops at placement, so it proves the placed netlist's register bits.
equivalence-placed: $(BUILD)/place.odb
	$(MAKE) --no-print-directory equivalence-routed POINTS_NETLIST=$(BUILD)/place.v POINTS_DIR=$(realpath $(BUILD))/eq_points_placed

test-equivalence-routed:
	python3 tests/equivalence/faults.py $(BUILD)/final.v --work $(BUILD)/equivalence_faults

# OWN CHECKS
model-check:
	python3 model/test_model.py
	python3 model/generate_cases.py --check

elaboration:
	python3 tests/elaboration/check_candidates.py

candidates:
	python3 tests/candidates/short_runs.py --work $(BUILD)/candidates

# The full bench at the built value, from the same copy of the bench.
bench-built:
	python3 tests/bench/bench_built.py --work $(BUILD)/bench_built

test-bench-built:
	python3 tests/bench/faults.py --work $(BUILD)/bench_faults

resolver:
	python3 tests/resolver/resolver_runs.py --work $(BUILD)/resolver

test-resolver:
	python3 tests/resolver/resolver_runs.py --work $(BUILD)/resolver_faults --faults

check-floorplan: $(BUILD)/place.odb
	PLACED_DEF=$(BUILD)/place.def openroad -no_init -exit scripts/check_floorplan.tcl

test-check-floorplan: $(BUILD)/place.odb
	python3 tests/check_floorplan/faults.py --def $(BUILD)/place.def

check-views: views
	python3 tests/views/check_views.py --build $(BUILD) --work $(BUILD)/views_check

test-check-views: views
	python3 tests/views/check_views.py --build $(BUILD) --work $(BUILD)/views_check --faults

fourstate:
	python3 tests/fourstate/fourstate.py --work $(BUILD)/fourstate

scan-shift: $(BUILD)/final.odb
	python3 tests/scan/scan_shift.py $(BUILD)/final.v --work $(BUILD)/scan

hd:
	python3 tests/hd/hd_field.py --work $(BUILD)/hd

# SIGN-OFF
SIGNOFF_RUNS := $(BUILD)/signoff

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(SIGNOFF_RUNS)/ci_function

early: $(BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def -j $(THREADS) --out $(SIGNOFF_RUNS)/ci_early

# Feed points for static IR drop follow the TopMetal1 straps of the routed
# layout, so they are written again whenever the outline or the grid changes.
feed-points: $(BUILD)/final.odb
	python3 scripts/power_sources.py $(BUILD)/final.def signoff/$(DESIGN).power.toml

ci: model-check elaboration candidates resolver bench-built function place equivalence equivalence-placed early check-floorplan test-check-floorplan fourstate \
    eco-model-check eco-function

# The own checks run whatever the command's verdict, and make fails if any
# of them or the command fails. SIGNOFF_FLAGS=--record renews the figures in
# runs/signoff.csv.
SIGNOFF_FLAGS ?=

FROZEN_CHECKS := scan-shift fourstate hd check-floorplan check-views elaboration candidates bench-built equivalence-routed
ECO_CHECKS := eco-model-check eco-scan-shift eco-fourstate eco-hd eco-check-floorplan eco-check-views eco-elaboration \
    eco-candidates eco-bench-built eco-limit-mutants eco-equivalence-routed

signoff: finish views eco-finish eco-views $(IMAGE) $(ROUTED_IMAGE) $(ECO_IMAGE)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(FROZEN_CHECKS) $(ECO_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
