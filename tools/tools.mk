# SYNTHESIS
SYNTH_SCRIPT := tools/synth.tcl
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

# Cells' slow Liberty comes first, since the first library read sets the time
# unit, and the macros' slow Liberty from the run-time list comes last.
define synthesize
	rm -rf $(BUILD)/stages
	SLOW_LIBS="$(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $$(sed 's|.*|$(BUILD)/kit/lib/&_slow_1p08V_125C.lib|' $(BUILD)/kit/macros.txt)" \
	TECH_LEF=$(KIT_CELLS)/lef/sg13g2_tech.lef CELL_LEF=$(KIT_CELLS)/lef/sg13g2_stdcell.lef \
	DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2" \
	RTL_FILES="$(RTL)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SDC_FILE=$(FUNC_SDC) SDC_HELPER_DIR=/opt/signoff \
	NETLIST=$@ REPORTS=$(BUILD)/reports STAGES=$(BUILD)/stages \
	gatesyn $(SYNTH_SCRIPT) > $(BUILD)/logs/synth.log 2>&1
endef

# LAYOUT
define layout
	laypnr -exit flow/$(1).tcl > $(BUILD)/logs/$(1)$(2).log 2>&1
endef

# The views check runs its own sessions with the command from the environment.
LAYOUT_SESSION := laypnr -exit
export LAYOUT_SESSION

# The timing model session sources this file before it writes the model.
TIMING_MODEL_HOOK := tools/timing_model_hook.tcl
export TIMING_MODEL_HOOK


# SIMULATION
# The level's macros, clock period and bench defines come from its design
# description.
SIM_TOP ?= edelweiss_tb
TEST ?= workload
SEED ?= 1
LEVEL_FACT = $(shell python3 scripts/levels.py $(DESIGN) $(1))
SIM_MODELS = $(foreach model,$(call LEVEL_FACT,macros) RM_IHPSG13_1P_core_behavioral_bm_bist \
    RM_IHPSG13_2P_core_behavioral_bm_bist_ideal,$(KIT_SRAM)/verilog/$(model).v)
SIM_DEFINES = $(addprefix -D ,FUNCTIONAL $(call LEVEL_FACT,defines))
SIM_PERIOD_NS = $(call LEVEL_FACT,period)

define simulate
	poppy sim $(SIM_DEFINES) -v $(KIT_CELLS)/verilog/sg13g2_udp.v -v $(KIT_CELLS)/verilog/sg13g2_stdcell.v $(SIM_MODELS) \
	    $(RTL) -f $(SIM_BENCH).f --top $(SIM_TOP) --seed $(SEED) +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) \
	    > $(BUILD)/logs/sim_$(TEST).log 2>&1
endef

# The scan shift and four-state scripts take their simulator command from the
# environment. The scan bench runs the routed netlist without its timing checks.
SIMULATOR_SCAN := poppy sim -nospecify --timescale 1ns/1ps --threads 4 --top scan_shift_tb
SIMULATOR_4STATE := poppy sim --timescale 1ns/1ps --threads 4 --top edelweiss_tb
export SIMULATOR_SCAN SIMULATOR_4STATE

# EQUIVALENCE
# The checker refuses paths through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one level below.
EQ_DIR = $(realpath $(BUILD))/eq

define prove
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(DESIGN) --lib $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $$(sed 's|.*|--lib $(realpath $(BUILD))/kit/lib/&_slow_1p08V_125C.lib|' $(BUILD)/kit/macros.txt) \
	    --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL) \
	    > $(BUILD)/logs/eq_ref.log 2>&1
	perl -0pe 's/,\s*scan_out(?=\s*[,)])//; s/\n(\s*)output \[7:0\] scan_out;/\n$$1wire [7:0] scan_out;/' \
	    $(BUILD)/place.v > $(EQ_DIR)/in/net.v
	cp -r $(BUILD)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: $(DESIGN)" "verilog_design2_top: $(DESIGN)" \
	    "liberty_files: ['$(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib'$$(sed "s|.*|, '$(realpath $(BUILD))/kit/lib/&_slow_1p08V_125C.lib'|" $(BUILD)/kit/macros.txt | tr -d '\n')]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: [clk, pclk]" "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" "hints: ['in/stages']" "budget_wall_s: 1800" "threads: $(THREADS)" \
	    "report_json: report.json" "log_file: eq.log" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > $(realpath $(BUILD))/logs/eqcheck.log 2>&1
endef

# REGISTER POINTS
# Every register bit becomes an output port of the reference and of a copy of
# the netlist, so that the checker compares it as a point. The stages' hints
# are left out, since this proof needs none and takes less than half the time
# without them.
POINTS_NETLIST ?= $(BUILD)/final.v
POINTS_DIR ?= $(realpath $(BUILD))/eq_points
POINTS_UNITS ?=
POINTS_BUDGET_S ?= 600
REGISTER_POINTS := python3 tools/register_points.py

define prove_points
	@test -s $(POINTS_NETLIST) || { echo "no netlist $(POINTS_NETLIST)"; exit 1; }
	@test -s $(BUILD)/stages/ladder.txt || { echo "no register record $(BUILD)/stages/ladder.txt from synthesis"; exit 1; }
	rm -rf $(POINTS_DIR) && mkdir -p $(POINTS_DIR)/in $(POINTS_DIR)/source
	gatesyn ref --top $(DESIGN) --lib $(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    $$(sed 's|.*|--lib $(realpath $(BUILD))/kit/lib/&_slow_1p08V_125C.lib|' $(BUILD)/kit/macros.txt) \
	    $(addprefix -G ,$(SYNTH_PARAMETERS)) --remove-port scan_out --findings $(POINTS_DIR)/source/findings.txt \
	    -o $(POINTS_DIR)/source/ref.v $(RTL) \
	    > $(POINTS_DIR)/ref.log 2>&1
	cp $(POINTS_DIR)/source/ref.v.boxes $(POINTS_DIR)/in/ref.v.boxes
	$(REGISTER_POINTS) expose --reference $(POINTS_DIR)/source/ref.v --netlist $(POINTS_NETLIST) \
	    --ladder $(BUILD)/stages/ladder.txt --remove-port scan_out $(addprefix --unit ,$(POINTS_UNITS)) \
	    --reference-out $(POINTS_DIR)/in/ref.v --netlist-out $(POINTS_DIR)/in/net.v --points $(POINTS_DIR)/points.tsv
	printf '%s\n' \
	    "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: $(DESIGN)" "verilog_design2_top: $(DESIGN)" \
	    "liberty_files: ['$(KIT_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib'$$(sed "s|.*|, '$(realpath $(BUILD))/kit/lib/&_slow_1p08V_125C.lib'|" $(BUILD)/kit/macros.txt | tr -d '\n')]" \
	    "mode: replace" "golden_x: free" "coarse_cells: true" "clock: [clk, pclk]" "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" "budget_wall_s: $(POINTS_BUDGET_S)" "threads: $(THREADS)" \
	    "report_json: report.json" "log_file: eq.log" > $(POINTS_DIR)/job.yaml
	status=0; cd $(POINTS_DIR) && eqcheck --config job.yaml > checker.log 2>&1 || status=$$?; cd $(CURDIR) && \
	$(REGISTER_POINTS) summarize --report $(POINTS_DIR)/report.json --log $(POINTS_DIR)/eq.log \
	    --points $(POINTS_DIR)/points.tsv --reference $(POINTS_DIR)/source/ref.v --checker-exit $$status \
	    --result $(POINTS_DIR)/result.json > $(POINTS_DIR)/summary.txt || status=1; \
	cat $(POINTS_DIR)/summary.txt; exit $$status
endef
