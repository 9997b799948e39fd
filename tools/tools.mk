# ----------------------------------------------------------------------------
# tools.mk : commands of synthesis, layout and equivalence
# ----------------------------------------------------------------------------

NUM_CORES ?= 8

# ----------------------------------------------------------------------------
# Synthesis: gatesyn
# ----------------------------------------------------------------------------

# SYNTH ARGS: design description, output folder
SYNTH_CMD = gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout: the ORFS flow with laypnr in place of OpenROAD
# ----------------------------------------------------------------------------

FLOW_WORK ?= build/flow/orfs
PNR_EXE   := $(shell command -v laypnr)
FLOW_CMD  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
            OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES)

# One-off scripts on a saved database (DEF export)
PNR_SCRIPT = $(PNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# The same on a given number of threads (hand-off views)
PNR_SCRIPT_THREADS = $(PNR_EXE) -no_init -no_splash -threads $(1) -exit

# ----------------------------------------------------------------------------
# Equivalence: gatesyn's reference of the RTL against the netlist, by eqcheck
# ----------------------------------------------------------------------------


# EQUIV ARGS: design description, output folder, netlist. eqcheck refuses inputs in
# its working folder and paths through links, so it runs in the real folder
# with its inputs one below.
STDCELL_SLOW = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
EQ_DIR       = $(2)/eq
comma       := ,
space       := $(subst ,, )
define EQUIV_CMD
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top rcp $(addprefix --lib ,$(STDCELL_SLOW) $(SRAM_SLOW)) -o $(EQ_DIR)/in/ref.v \
	  --findings $(EQ_DIR)/in/ref.findings $$(python3 flow/rtl_files.py $(1)) > $(EQ_DIR)/ref.log 2>&1
	cp $(3) $(EQ_DIR)/in/net.v
	cp -r $(2)/stages $(EQ_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'rcp'" \
	  "verilog_design2_top: 'rcp'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(STDCELL_SLOW) $(SRAM_SLOW),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_rx', 'clk_ring']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 3000" \
	  "threads: $(NUM_CORES)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml
endef
