# ECO FOR RELEASE 1.4.1
# Release 1.4.1 limits the sent cost by a metal-only ECO on the routed database
# of release 1.4, which the rules above build unchanged. The patch carries the
# RTL, model, case and bench changes into a copy of the sources, which gives
# the ECO's reference netlist, bench and own checks. The ECO's own rules are
# defined for the frozen build only, since they call make again with BUILD
# set to the ECO's folder. ECO_NO_EDITS=1 runs the edit script without its
# edits, into a folder of its own.
ifeq ($(BUILD),build/$(DESIGN))
ECO_NO_EDITS ?=
ECO_BUILD := build/$(DESIGN)_eco$(if $(ECO_NO_EDITS),_no_edits)
ECO_SOURCES := $(ECO_BUILD)/sources
ECO_PATCH := eco/$(DESIGN)_eco.patch
ECO_COPIED := design.json $(sort $(shell find rtl model tb tests scripts -type f -not -path '*/__pycache__/*'))
ECO_RTL = $(addprefix $(ECO_SOURCES)/,$(RTL))
ECO_CONFIG := signoff/$(DESIGN)_eco.toml
ECO_IMAGE := doc/images/eco_output_register.png
ECO_SESSION = BUILD=$(ECO_BUILD) $(LAYOUT_SESSION)
export ECO_NO_EDITS

eco-sources: $(ECO_SOURCES)/design.json

$(ECO_BUILD)/sources.stamp: FORCE
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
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
	@$(STAMP) $@ $(FLOW_COMMON) $(BUILD)/final.odb eco/eco.tcl flow/settings.tcl@ROUTING flow/settings.tcl@SPARES \
	    ECO_NO_EDITS=$(ECO_NO_EDITS)

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.stamp
	FROZEN_BUILD=$(BUILD) $(ECO_SESSION) eco/eco.tcl > $(ECO_BUILD)/logs/eco.log 2>&1

# The ECO's database goes through the frozen design's finish, which finds
# every site filled and adds no fill.
eco-finish: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.stamp: FORCE $(ECO_BUILD)/eco.odb
	@$(STAMP) $@ $(FLOW_COMMON) $(ECO_BUILD)/eco.odb flow/finish.tcl flow/settings.tcl@FINISHING

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.stamp
	$(ECO_SESSION) flow/finish.tcl > $(ECO_BUILD)/logs/finish.log 2>&1

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.odb scripts/merge_gds.py
	$(GDS_MERGE) -rd design_def=$(ECO_BUILD)/final.def -rd macros=$(ECO_BUILD)/kit/macros.txt -rd kit=$(KIT) -rd out=$@ \
	    > $(ECO_BUILD)/logs/gds.log 2>&1

$(ECO_IMAGE): $(ECO_BUILD)/final.odb eco/image.tcl
	@mkdir -p $(dir $@)
	DEF=$(ECO_BUILD)/final.def IMAGE=$@ $(PICTURE_GUI) eco/image.tcl > $(ECO_BUILD)/logs/image_eco.log 2>&1
	@test -s $@

# HAND-OFF VIEWS OF RELEASE 1.4.1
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

eco-fourstate: eco-sources
	python3 $(ECO_SOURCES)/tests/fourstate/fourstate.py --work $(realpath $(ECO_BUILD))/fourstate

eco-hd: eco-sources
	python3 $(ECO_SOURCES)/tests/hd/hd_field.py --work $(realpath $(ECO_BUILD))/hd

eco-check-floorplan: $(ECO_BUILD)/final.odb
	FLOORPLAN_STAGE=routed PLACED_DEF=$(ECO_BUILD)/final.def FLOORPLAN_ECO_CELLS=$(ECO_BUILD)/reports/eco_cells.txt \
	    openroad -no_init -exit scripts/check_floorplan.tcl

eco-check-constraints: $(ECO_BUILD)/final.odb
	@$(MAKE) --no-print-directory check-constraints BUILD=$(ECO_BUILD)

eco-check-views: eco-views
	python3 tests/views/check_views.py --build $(ECO_BUILD) --work $(ECO_BUILD)/views_check

eco-elaboration: eco-sources
	python3 $(ECO_SOURCES)/tests/elaboration/check_candidates.py

eco-candidates: eco-sources
	python3 $(ECO_SOURCES)/tests/candidates/short_runs.py --work $(realpath $(ECO_BUILD))/candidates

eco-bench-built: eco-sources
	python3 $(ECO_SOURCES)/tests/bench/bench_built.py --work $(realpath $(ECO_BUILD))/bench_built

eco-limit-mutants: eco-sources
	python3 $(ECO_SOURCES)/tests/limits/limit_mutants.py --work $(realpath $(ECO_BUILD))/limit_mutants

eco-power-check: eco-sources
	python3 $(ECO_SOURCES)/tests/power/power_check.py --work $(realpath $(ECO_BUILD))/power_check

# The edit script without its edits leaves release 1.4's layout as it is.
eco-no-edits: $(BUILD)/final.odb
	@$(MAKE) --no-print-directory eco-finish ECO_NO_EDITS=1
	cmp $(BUILD)/final.def build/$(DESIGN)_eco_no_edits/final.def
	cmp $(BUILD)/final.v build/$(DESIGN)_eco_no_edits/final.v
	@echo "eco without edits: final DEF and netlist byte-identical to release 1.4's"

# Cells, places and the layers that the ECO changed, from the two GDS files.
eco-layers: $(ECO_BUILD)/final.gds $(BUILD)/final.gds
	python3 scripts/layer_diff.py $(BUILD)/final.gds $(ECO_BUILD)/final.gds | tee $(ECO_BUILD)/reports/layers.txt

# The ECO's routed netlist, register by register, against the patched RTL.
eco-equivalence-routed: $(ECO_BUILD)/final.odb
	$(MAKE) --no-print-directory equivalence-routed BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)" POINTS_NETLIST=$(ECO_BUILD)/final.v
endif

