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

# ----------------------------------------------------------------------------
# Equivalence: gatesyn's reference of the RTL against the netlist, by eqcheck
# ----------------------------------------------------------------------------

EQ_DIR = build/rcp/eq

# EQUIV ARGS: design description; runs in the real folder, inputs one below
define EQUIV_CMD
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top rcp --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --remove-port 'scan_out*' -o $(EQ_DIR)/in/ref.v $$(python3 flow/rtl_files.py $(1))
	cp build/rcp/synth.v $(EQ_DIR)/in/net.v
	cp -r build/rcp/stages $(EQ_DIR)/in/stages
	python3 tools/eq_job.py $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml
endef
