# ----------------------------------------------------------------------------
# equivalence.mk : the equivalence job in test mode
# ----------------------------------------------------------------------------

# EQUIV_TEST_CMD ARGS: as EQUIV_CMD (tools/tools.mk). The job holds test_mode
# at 1 and scan_en at 0, so that the reset synchronizers' test bypass is
# compared. The scan outputs, which the RTL ties low and the netlist drives
# from the chains in test mode, are left out of the reference (--remove-port)
# and of a copy of the netlist (eco/drop_ports.py); the rest is EQUIV_CMD's.
define EQUIV_TEST_CMD
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	gatesyn ref --top rcp $(addprefix --lib ,$(STDCELL_SLOW) $(SRAM_SLOW)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings $$(python3 flow/rtl_files.py $(1)) \
	  > $(EQ_DIR)/ref.log 2>&1
	python3 eco/drop_ports.py $(3) $(EQ_DIR)/in/net.v scan_out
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
	  "constants: {scan_en: 0, test_mode: 1}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 3000" \
	  "threads: $(NUM_CORES)" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && eqcheck --config job.yaml
endef
