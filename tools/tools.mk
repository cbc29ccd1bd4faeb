# Tool commands of pchd

comma := ,
empty :=
space := $(empty) $(empty)

# Tools
SYNTH_CMD ?= gatesyn
PNR_CMD ?= laypnr
SIM_CMD ?= poppy
EQ_CMD ?= eqcheck

# Compiled simulation with Verilator's options, for the bench, scan shift and activity
SIM_VERILATE ?= $(SIM_CMD) verilate
export SIM_VERILATE

# Slow corner views
KIT_LIBS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
            $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib

# Synthesis
SOVA_DEPTH ?= 19
SYNTH_THREADS ?= 8
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RTL = $(sort $(wildcard rtl/*.sv))
SYNTH_SDC = constraints/pchd_func.sdc
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/pchd.v

# Fingerprint the inputs, so that synthesis runs again only when their content changes
SYNTH_INPUTS := $(shell cat $(SYNTH_SCRIPT) $(SYNTH_RTL) $(SYNTH_SDC) 2>/dev/null | sha256sum | cut -c1-16)-$(SOVA_DEPTH)

$(SYNTH_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@echo '$(SYNTH_INPUTS)' | cmp -s - $@ || echo '$(SYNTH_INPUTS)' > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	SOVA_DEPTH=$(SOVA_DEPTH) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(SYNTH_THREADS) \
	  bash -o pipefail -c '$(SYNTH_CMD) $(SYNTH_SCRIPT) 2>&1 | tee $(SYNTH_DIR)/synth.log'

synth: $(SYNTH_NETLIST)

# Equivalence of a netlist with the RTL, scan held off
# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in the real build
# folder with its inputs one level below. The reference holds x where the RTL leaves values open (findings.txt),
# so an x of the RTL may take any value.
EQ_NETLIST ?= build/flow/place.v
EQ_HINTS ?= $(SYNTH_DIR)/hints
EQ_DIR = $(shell realpath -m build)/eqcheck
EQ_WALL_S ?= 3600
EQ_THREADS ?= 4
EQ_LIBS = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(realpath $(lib))')))

equiv:
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH_CMD) ref --top pchd -G SOVA_DEPTH=$(SOVA_DEPTH) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(SYNTH_RTL)
	tclsh tools/drop_ports.tcl $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'pchd'" \
	  "verilog_design2_top: 'pchd'" \
	  "liberty_files: [$(EQ_LIBS)]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_fe']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_WALL_S)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQ_CMD) --config job.yaml

.PHONY: synth equiv FORCE
FORCE:

# Tool presence, for the integration checks
tools-present:
	@for tool in $(SYNTH_CMD) $(PNR_CMD) $(SIM_CMD) $(EQ_CMD); do \
	  command -v $$tool > /dev/null 2>&1 || { echo "tools: $$tool is not installed"; exit 1; }; \
	done

# Unit benches, with the four-state simulator for their second runs
SIM_FOUR_STATE ?= $(SIM_CMD) sim
unit-eq:
	SIM_FOUR_STATE='$(SIM_FOUR_STATE)' sh tests/unit/run_eq.sh

unit-dec:
	SIM_FOUR_STATE='$(SIM_FOUR_STATE)' sh tests/unit/run_dec.sh

.PHONY: tools-present unit-eq unit-dec
