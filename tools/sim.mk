# ----------------------------------------------------------------------------
# sim.mk : simulator commands for model checks and variant benches
# ----------------------------------------------------------------------------

SIM_DIR     ?= build/sim
SIM_THREADS ?= 2

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Kit models that the RTL instantiates: SRAMs and the clock-gate cell
KIT_MODELS = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
             $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
             $(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
             $(CELL_MODELS)/sg13g2_udp.v \
             -v $(CELL_MODELS)/sg13g2_stdcell.v

# SIM_RUN ARGS: top, log, then sources, options and plusargs
# A run passes only when the simulator exits 0 and its last line says PASS.
define SIM_RUN
	@mkdir -p $(SIM_DIR)
	poppy sim --threads $(SIM_THREADS) --top $(1) +define+FUNCTIONAL +notimingchecks $(3) > $(2) 2>&1; \
	  status=$$?; tail -3 $(2); \
	  if [ $$status -ne 0 ] || ! tail -1 $(2) | grep -q 'PASS'; then echo "FAIL: $(2)"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Scan shift on a netlist
# ----------------------------------------------------------------------------

# The kit's models switch in zero time, so a flop behind a deeper branch of
# the clock tree would take its neighbour's new bit. A run-time copy of the
# cell models gives every Q output 1 ns.
SCAN_CELL_MODELS = $(SIM_DIR)/sg13g2_stdcell_q_delay.v

$(SCAN_CELL_MODELS): $(CELL_MODELS)/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed 's/^\(\s*\)buf (Q, /\1buf #1 (Q, /' $< > $@

# SCAN_SIM_RUN ARGS: netlist, log, plusargs
define SCAN_SIM_RUN
	$(MAKE) --no-print-directory $(SCAN_CELL_MODELS)
	poppy sim --threads $(SIM_THREADS) --top scan_shift_tb --timescale 1ns/1ps +define+FUNCTIONAL -nospecify \
	  $(CELL_MODELS)/sg13g2_udp.v -v $(SCAN_CELL_MODELS) $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	  $(1) tests/scan_shift_tb.sv $(3) > $(2) 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)|rror' $(2) | head -12; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS: ' $(2) || grep -q '^FAIL' $(2); then echo "FAIL: $(2)"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Control outputs after reset on a netlist
# ----------------------------------------------------------------------------

# RESET_X_SIM_RUN ARGS: netlist, log
define RESET_X_SIM_RUN
	$(MAKE) --no-print-directory $(SCAN_CELL_MODELS)
	poppy sim --threads $(SIM_THREADS) --top reset_x_tb --timescale 1ns/1ps +define+FUNCTIONAL -nospecify \
	  $(CELL_MODELS)/sg13g2_udp.v -v $(SCAN_CELL_MODELS) $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_MODELS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	  $(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
	  $(1) tests/reset_x_tb.sv > $(2) 2>&1; \
	  status=$$?; grep -iE '^(PASS|FAIL|after reset|idle for)|error' $(2) | head -24; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS: ' $(2) || grep -q '^FAIL' $(2); then echo "FAIL: $(2)"; exit 1; fi
endef
