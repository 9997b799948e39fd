# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off of rcp
# ----------------------------------------------------------------------------
SHELL   := /bin/bash
CONFIG  := signoff/rcp.toml
SIGNOFF ?= signoff

include flow/flow.mk
include tools/sim.mk
-include flow/handoff.mk
-include eco/eco.mk

.PHONY: ci bench mutants coverage model-check engine-benches place-slack reset-x signoff equivalence drc-extra

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench coverage mutants model-check engine-benches place check-floorplan place-slack early \
    scan cts global-route route final check-final gds scan-sim reset-x equivalence \
    views check-views check-views-bad \
    eco eco-check eco-check-fail equivalence-b views-b check-views-b

# ----------------------------------------------------------------------------
# Function: sign-off's bench on the RTL, mutants, coverage
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) -j 4 --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j 8 --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j 8 --only coverage --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Reference model checks against exact arithmetic
# ----------------------------------------------------------------------------

MODEL_CHECK_FILES = model/rcp_model_pkg.sv model/rcp_model_check_tb.sv

model-check:
	$(call SIM_RUN,rcp_model_check_tb,$(SIM_DIR)/model_check.log,$(MODEL_CHECK_FILES))

# ----------------------------------------------------------------------------
# Two and three engines: short benches
# ----------------------------------------------------------------------------

ENGINE_BENCH_FILES = $(KIT_MODELS) $(RTL_FILES) model/rcp_model_pkg.sv tb/rcp_bench.sv tb/rcp_neng_tb.sv

engine-benches:
	$(call SIM_RUN,rcp_neng_tb,$(SIM_DIR)/engines_2.log,$(ENGINE_BENCH_FILES) -G N_ENG=2 +test=workload +frames=1)
	$(call SIM_RUN,rcp_neng_tb,$(SIM_DIR)/engines_3.log,$(ENGINE_BENCH_FILES) -G N_ENG=3 +test=workload +frames=1)

# ----------------------------------------------------------------------------
# Placed slack against the pending list
# ----------------------------------------------------------------------------

place-slack: $(OUT)/placed.def
	python3 flow/check_slack.py place signoff/pending \
	  func=$(OUT)/placed_timing_func.rpt shift=$(OUT)/placed_timing_shift.rpt

# ----------------------------------------------------------------------------
# Control outputs known after reset, from X, on the final netlist
# ----------------------------------------------------------------------------

RESET_X_NETLIST ?= $(OUT)/final.v

reset-x: $(RESET_X_NETLIST) tests/reset_x_tb.sv
	$(call RESET_X_SIM_RUN,$(RESET_X_NETLIST),$(SIM_DIR)/reset_x.log)

# ----------------------------------------------------------------------------
# Sign-off: every check
# ----------------------------------------------------------------------------

# Rebuilds both revisions from synthesis to GDS, then runs the project's own
# checks of each final layout and every check of the sign-off command, on
# revision A and then on revision B. Each runs whatever the others find, and
# the target fails at the end if any of them failed.
B_CHECKS = CLOCK_DB=build/rcp_b/final.odb SCAN_NETLIST=build/rcp_b/final.v RESET_X_NETLIST=build/rcp_b/final.v

signoff: gds eco
	status=0; \
	for target in check-final clock-report scan-sim reset-x check-views; do \
	  $(MAKE) --no-print-directory $$target || { echo "FAIL: make $$target"; status=1; }; \
	done; \
	$(SIGNOFF) run $(CONFIG) -j 8 --out build/signoff/a || status=1; \
	for target in eco-check clock-report scan-sim reset-x check-views-b; do \
	  $(MAKE) --no-print-directory $(B_CHECKS) $$target || { echo "FAIL: make $$target (revision B)"; status=1; }; \
	done; \
	$(SIGNOFF) run signoff/rcp_b.toml -j 8 --out build/signoff/b || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on revision A's final layout
# ----------------------------------------------------------------------------
# Whole runs leave the extra rules out, as a release run of over 10,000 cells
# does. This runs drc alone with them, from a copy of the configuration that
# differs only in decks.extra_rules (run drc-extra-17j, record final-17,
# section 3: 9,722 s at 8 threads, most of it in one part of the deck that
# runs on one core). The grep stops the target if the copy did not turn
# them on.
drc-extra: gds
	sed 's/^extra_rules = false$$/extra_rules = true/' $(CONFIG) > build/rcp_extra.toml
	grep -q '^extra_rules = true$$' build/rcp_extra.toml
	$(SIGNOFF) run build/rcp_extra.toml -j 8 --only drc --out build/signoff/drc-extra
