ifeq ($(wildcard $(PDK_ROOT)/ihp-sg13g2),)
$(error PDK_ROOT must name the folder that holds ihp-sg13g2)
endif
ifeq ($(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl),)
$(error FLOW_HOME must name the OpenROAD flow folder, whose IHP wire values the layout reads)
endif

# LEVELS
# The base level edelweiss is built by default. The UHD derivative is built with
# DESIGN=edelweiss_uhd, into its own folder, with its own constraints, settings
# (flow/levels/), pictures and sign-off configuration.
DESIGN := edelweiss
BUILD := build/$(DESIGN)
THREADS ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))
SYNTH_PARAMETERS ?=
# The level's constraints and configuration follow DESIGN, unless they are
# given on the command line. A value exported by a make of another level is
# not taken, so that one make can run both levels.
level_default = $(if $(filter command line,$(origin $(1))),$($(1)),$(2))
FUNC_SDC := $(call level_default,FUNC_SDC,constraints/$(DESIGN)_func.sdc)
SHIFT_SDC := $(call level_default,SHIFT_SDC,constraints/$(DESIGN)_shift.sdc)
LEVEL_SETTINGS := flow/levels/$(DESIGN).tcl
SIGNOFF_CONFIG := $(call level_default,SIGNOFF_CONFIG,signoff/$(DESIGN).toml)
KIT := $(PDK_ROOT)/ihp-sg13g2
KIT_SRAM := $(KIT)/libs.ref/sg13g2_sram
WITHDRAWN_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
MACRO_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C
IMAGE_PREFIX := $(if $(filter edelweiss_uhd,$(DESIGN)),uhd_)
IMAGE := doc/images/$(IMAGE_PREFIX)placed.png
ROUTED_IMAGE := doc/images/$(IMAGE_PREFIX)routed.png
SPARES_IMAGE := doc/images/$(IMAGE_PREFIX)spares.png

export DESIGN BUILD THREADS FUNC_SDC SHIFT_SDC ECO_EDITS ECO_SPEF

include tools/tools.mk

STAMP = python3 scripts/stamp.py
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
PICTURE_GUI = QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit
GDS_MERGE = klayout -zz -r scripts/merge_gds.py
FLOW_COMMON = flow/setup.tcl flow/report.tcl flow/settings.tcl@DESIGN flow/settings.tcl@KIT $(BUILD)/kit/macros.txt \
    $(BUILD)/kit/lef.sum $(FUNC_SDC)

.PHONY: all setup synth trial floorplan pdn place cts groute route finish views eco sim equivalence function early \
    check-floorplan test-check-floorplan check-views test-check-views scan-shift fourstate hd elaboration candidates \
    bench-built test-bench-built resolver test-resolver model-check feed-points ci ci-level ci-edelweiss ci-edelweiss_uhd signoff signoff-level \
    equivalence-routed equivalence-placed test-equivalence-routed test-chain-order check-floorplan-routed \
    test-check-floorplan-routed limit-mutants test-limit-mutants test-candidates test-hd faults faults-level power-check test-power-check check-constraints test-check-constraints spare-distances \
    clean FORCE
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
# The level and the resolver alone, synthesized by the flow's script at each
# value of CANDIDATES that the trial compares, the resolver at the level's
# core clock. The counts go to runs/cell-count.rst by hand, with the commit.
TRIAL_VALUES ?= $(if $(filter edelweiss_uhd,$(DESIGN)),7 8,7 8 9)
RESOLVER_TRIAL_SDC := constraints/$(if $(filter edelweiss_uhd,$(DESIGN)),edelweiss_uhd_)resolver_trial.sdc
TRIAL := $(BUILD)/trial

trial:
	@for value in $(TRIAL_VALUES); do \
	    $(MAKE) --no-print-directory synth DESIGN=$(DESIGN) BUILD=$(TRIAL)/$(DESIGN)_$$value \
	        SYNTH_PARAMETERS=CANDIDATES=$$value || exit 1; \
	    $(MAKE) --no-print-directory synth BUILD=$(TRIAL)/resolver_$$value DESIGN=resolver \
	        FUNC_SDC=$(RESOLVER_TRIAL_SDC) SYNTH_PARAMETERS=CANDIDATES=$$value || exit 1; \
	done
	python3 scripts/trial_counts.py $(TRIAL) $(DESIGN) $(TRIAL_VALUES)

# FLOORPLAN
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.stamp: FORCE $(BUILD)/synth.v
	@$(STAMP) $@ $(FLOW_COMMON) $(BUILD)/synth.v flow/floorplan.tcl flow/scan_swap.tcl flow/pin_positions.tcl \
	    $(wildcard flow/levels/$(DESIGN)_pins.tcl) flow/pin_rule.tcl flow/settings.tcl@FLOORPLAN \
	    $(LEVEL_SETTINGS)@FLOORPLAN flow/settings.tcl@SCAN

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp
	$(call layout,floorplan)

# POWER GRID
pdn: $(BUILD)/pdn.odb

$(BUILD)/pdn.stamp: FORCE $(BUILD)/floorplan.odb
	@$(STAMP) $@ $(FLOW_COMMON) $(BUILD)/floorplan.odb flow/pdn.tcl flow/settings.tcl@POWER_GRID \
	    $(LEVEL_SETTINGS)@POWER_GRID

$(BUILD)/pdn.odb: $(BUILD)/pdn.stamp
	$(call layout,pdn)

# PLACEMENT
place: $(BUILD)/place.odb $(IMAGE)

$(BUILD)/place.stamp: FORCE $(BUILD)/pdn.odb
	@$(STAMP) $@ $(FLOW_COMMON) $(BUILD)/pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
	    flow/settings.tcl@SCAN flow/settings.tcl@PLACEMENT flow/settings.tcl@SPARES $(LEVEL_SETTINGS)@SPARES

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

# The released layout.
$(ROUTED_IMAGE): $(BUILD)/final.odb flow/image.tcl
	@mkdir -p $(dir $@)
	DEF=$(BUILD)/final.def IMAGE=$@ $(PICTURE) flow/image.tcl > $(BUILD)/logs/image_routed.log 2>&1
	@test -s $@

# The routed layout with its spare cells marked.
$(SPARES_IMAGE): $(BUILD)/final.odb flow/spares_image.tcl
	@mkdir -p $(dir $@)
	DEF=$(BUILD)/final.def IMAGE=$@ $(PICTURE_GUI) flow/spares_image.tcl > $(BUILD)/logs/image_spares.log 2>&1
	@test -s $@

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

# The short runs, the built-value bench, the resolver's unit test and the
# limit mutants build the level named by DESIGN.
candidates:
	python3 tests/candidates/short_runs.py --level $(DESIGN) --work $(BUILD)/candidates --threads 1

test-candidates:
	python3 tests/candidates/short_runs.py --level $(DESIGN) --work $(BUILD)/candidates_faults --threads 1 --faults

# The full bench at the built value, from the same copy of the bench.
bench-built:
	python3 tests/bench/bench_built.py --level $(DESIGN) --work $(BUILD)/bench_built

test-bench-built:
	python3 tests/bench/faults.py --level $(DESIGN) --work $(BUILD)/bench_faults

# The resolver's parameters are read from the level's elaborated top.
resolver:
	python3 tests/resolver/resolver_runs.py --level $(DESIGN) --work $(BUILD)/resolver --threads 1

test-resolver:
	python3 tests/resolver/resolver_runs.py --level $(DESIGN) --work $(BUILD)/resolver_faults --threads 1 --faults

check-floorplan: $(BUILD)/place.odb
	PLACED_DEF=$(BUILD)/place.def openroad -no_init -exit scripts/check_floorplan.tcl

test-check-floorplan: $(BUILD)/place.odb
	python3 tests/check_floorplan/faults.py --def $(BUILD)/place.def

# The routed layout is held to the routed band.
check-floorplan-routed: $(BUILD)/final.odb
	FLOORPLAN_STAGE=routed PLACED_DEF=$(BUILD)/final.def openroad -no_init -exit scripts/check_floorplan.tcl

test-check-floorplan-routed: $(BUILD)/final.odb
	FLOORPLAN_STAGE=routed python3 tests/check_floorplan/faults.py --def $(BUILD)/final.def

# Distance from each likely fix's logic to the nearest spare of each kind.
spare-distances: $(BUILD)/final.odb
	DEF=$(BUILD)/final.def openroad -no_init -exit scripts/spare_distances.tcl 2>&1 | tee $(BUILD)/reports/spare_distances.txt \
	    | sed -n '/^region/,$$p'

# The timer's setup check in both modes, with the spare flops' tied clocks as
# the only registers without a clock (the layout program's timer lists them).
CHECK_STAGE ?= final
check-constraints: $(BUILD)/$(CHECK_STAGE).odb
	@for mode in func shift; do \
	    CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=$$mode $(LAYOUT_SESSION) flow/check_constraints.tcl \
	        > $(BUILD)/logs/check_constraints_$(CHECK_STAGE)_$$mode.log 2>&1 \
	        || { grep "check constraints" $(BUILD)/logs/check_constraints_$(CHECK_STAGE)_$$mode.log; exit 1; }; \
	    grep "check constraints: PASS" $(BUILD)/logs/check_constraints_$(CHECK_STAGE)_$$mode.log; \
	done

test-check-constraints: $(BUILD)/final.odb
	@status=0; for fault in open_clock spare_clock_floating spare_reset_free; do \
	    log=$(BUILD)/logs/check_constraints_fault_$$fault.log; \
	    if CHECK_MODE=func CHECK_FAULT=$$fault $(LAYOUT_SESSION) flow/check_constraints.tcl > $$log 2>&1; then \
	        echo "constraint check fault $$fault: MISSED"; status=1; \
	    elif grep -q "check constraints: FAIL" $$log; then \
	        echo "constraint check fault $$fault: caught ($$(grep -m1 'check constraints: FAIL' $$log))"; \
	    else \
	        echo "constraint check fault $$fault: the check did not run ($$log)"; status=1; \
	    fi; \
	done; exit $$status

check-views: views
	python3 tests/views/check_views.py --build $(BUILD) --work $(BUILD)/views_check

test-check-views: views
	python3 tests/views/check_views.py --build $(BUILD) --work $(BUILD)/views_check --faults

fourstate:
	python3 tests/fourstate/fourstate.py --work $(BUILD)/fourstate

scan-shift: $(BUILD)/final.odb
	python3 tests/scan/scan_shift.py $(BUILD)/final.v --work $(BUILD)/scan

test-chain-order: $(BUILD)/final.odb
	python3 tests/scan/chain_order.py $(BUILD)/final.v $(BUILD)/final.v --faults --work $(BUILD)/chain_order_faults

limit-mutants:
	python3 tests/limits/limit_mutants.py --level $(DESIGN) --work $(abspath $(BUILD))/limit_mutants

# An equivalent edit must survive and fail the script, which then exits 1
# after a passing clean copy.
test-limit-mutants:
	@mkdir -p $(BUILD)/logs; log=$(BUILD)/logs/limit_mutants_faults.log; \
	python3 tests/limits/limit_mutants.py --level $(DESIGN) --work $(abspath $(BUILD))/limit_mutants_faults \
	    --faults > $$log 2>&1; status=$$?; cat $$log; \
	if [ $$status = 0 ]; then \
	    echo "test-limit-mutants: FAIL, the script passed with a surviving mutant"; exit 1; \
	elif [ $$status = 1 ] && grep -q "^clean: pass at $(DESIGN)," $$log && grep -q ": SURVIVED " $$log \
	    && grep -q "^limit mutants: FAIL at $(DESIGN), 1 survived and 0 not planted or not built of 1$$" $$log; then \
	    echo "test-limit-mutants: PASS, the surviving equivalent mutant fails the script"; \
	else \
	    echo "test-limit-mutants: FAIL, the script did not reach its verdict ($$status)"; exit 1; \
	fi

# The 1080p field and the stalled field at the reset geometry of each level,
# and the derivative's 2160p field.
HD_RUN_edelweiss = python3 tests/hd/hd_field.py --work $(BUILD)/hd
HD_RUN_edelweiss_uhd = python3 tests/hd/hd_field.py --level edelweiss_uhd --work $(BUILD)/hd --threads $(THREADS)

hd:
	$(or $(HD_RUN_$(DESIGN)),@echo "hd: no full-size run for $(DESIGN)"; exit 1)

# Faults planted in copies of the derivative's RTL, which the stalled 2160p
# field at the reset geometry must catch.
test-hd:
	$(if $(filter edelweiss_uhd,$(DESIGN)),python3 tests/hd/hd_field.py --level edelweiss_uhd --work $(BUILD)/hd_faults \
	    --threads $(THREADS) --faults,@echo "test-hd: no fault run for $(DESIGN)"; exit 1)

# Gate duty and macro accesses on the workload run, against the counts that
# the stream order, the candidates and the banking give.
power-check:
	python3 tests/power/power_check.py --work $(BUILD)/power_check

test-power-check:
	python3 tests/power/power_check.py --work $(BUILD)/power_faults --faults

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

# CI
# Both levels run side by side with CI_THREADS each. A level's log is printed
# when both have ended, and make fails if either level failed. Each level runs
# its short runs, resolver unit test, built-value bench and full-size fields;
# the power and four-state scripts run at the base level in CI. The limit
# mutants (about 15 min a level) and the fault tests run in make signoff and
# make faults only.
CI_LEVELS := edelweiss edelweiss_uhd
CI_THREADS ?= 7

ci: model-check elaboration
	@mkdir -p build; \
	for level in $(CI_LEVELS); do \
	    { $(MAKE) --no-print-directory -j1 ci-$$level DESIGN=$$level THREADS=$(CI_THREADS) > build/ci_$$level.log 2>&1; \
	      echo $$? > build/ci_$$level.status; } & \
	done; wait; \
	status=0; \
	for level in $(CI_LEVELS); do \
	    echo "== CI of $$level"; cat build/ci_$$level.log; \
	    if [ "$$(cat build/ci_$$level.status)" = 0 ]; then echo "== CI of $$level: PASS"; \
	    else echo "== CI of $$level: FAIL"; status=1; fi; \
	done; exit $$status

ci-edelweiss: candidates resolver bench-built hd power-check function ci-level fourstate

ci-edelweiss_uhd: candidates resolver bench-built hd function ci-level

# The layout part of CI for one level (make ci-level DESIGN=...): the flow
# through global placement, which stops on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an open supply pin;
# equivalence of the placed netlist; sign-off's early run; the floorplan and
# scan check with its fault test; and the constraint check of the spare flops.
ci-level: place equivalence equivalence-placed early check-floorplan test-check-floorplan
	$(MAKE) --no-print-directory check-constraints CHECK_STAGE=place

# The own checks run whatever the command's verdict, and make fails if any
# of them or the command fails. SIGNOFF_FLAGS=--record renews the figures in
# runs/signoff.csv.
SIGNOFF_FLAGS ?=

OWN_CHECKS_edelweiss := model-check scan-shift fourstate hd check-floorplan check-floorplan-routed check-constraints check-views \
    elaboration candidates bench-built resolver limit-mutants power-check equivalence-routed
OWN_CHECKS_edelweiss_uhd := model-check scan-shift fourstate hd check-floorplan check-floorplan-routed check-constraints \
    check-views elaboration candidates bench-built resolver limit-mutants equivalence-routed power-check
OWN_CHECKS := $(OWN_CHECKS_$(DESIGN))

# Each own check's fault test, on the level's routed build. make faults runs
# every level's list, make faults-level DESIGN=... one.
FAULT_TESTS_edelweiss := test-equivalence-routed test-check-views test-check-floorplan test-check-floorplan-routed \
    test-chain-order test-power-check test-check-constraints test-candidates test-bench-built test-resolver \
    test-limit-mutants
FAULT_TESTS_edelweiss_uhd := $(FAULT_TESTS_edelweiss) test-hd
FAULT_TESTS := $(FAULT_TESTS_$(DESIGN))

# make signoff builds and judges every level in turn. make signoff-level
# DESIGN=... does one.
SIGNOFF_LEVELS := edelweiss edelweiss_uhd

signoff:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    $(MAKE) --no-print-directory signoff-level DESIGN=$$level || { echo "make signoff: $$level failed"; status=1; }; \
	done; \
	exit $$status

signoff-level: finish views $(IMAGE) $(ROUTED_IMAGE) $(SPARES_IMAGE)
	@test -n "$(OWN_CHECKS)" || { echo "make signoff: no own checks are listed for level $(DESIGN)"; exit 1; }
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "make signoff: $(DESIGN) $$check failed"; status=1; }; \
	done; \
	exit $$status

faults:
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    $(MAKE) --no-print-directory faults-level DESIGN=$$level || { echo "make faults: $$level failed"; status=1; }; \
	done; \
	exit $$status

faults-level:
	@test -n "$(FAULT_TESTS)" || { echo "make faults: no fault tests are listed for level $(DESIGN)"; exit 1; }
	@status=0; \
	for test in $(FAULT_TESTS); do \
	    $(MAKE) --no-print-directory $$test || { echo "make faults: $(DESIGN) $$test failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
