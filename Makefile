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
-include eco/rev1.mk
-include eco/rev2.mk
-include eco/rev3.mk

.PHONY: ci bench bench-a1 mutants coverage model-check engine-benches place-slack reset-x signoff signoff-a3b3 signoff-1.2 signoff-1.1 signoff-1.0 \
        equivalence drc-extra

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench bench-a1 rev1-tests-frozen coverage mutants model-check engine-benches place check-floorplan \
    place-slack early scan cts global-route route final check-final check-final-fails gds scan-sim reset-x equivalence \
    check-views-bad eco eco-check eco-check-fail equivalence-b \
    eco-a1 eco-b1 equivalence-rev1 eco-check-a1 eco-check-b1 eco-a2 eco-b2 glitch-check-fails \
    eco-a3 eco-b3 equivalence-a3 equivalence-b3 eco-check-a3 eco-check-b3 frozen-except-fails compare-views-bad

# ----------------------------------------------------------------------------
# Function: sign-off's bench on the RTL, mutants, coverage
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) -j 4 --only lock,design,bench --out build/signoff/bench

# The bench of the patched copy, which revisions A1 and B1 are built from
bench-a1: build/rev1/design.json
	$(SIGNOFF) run signoff/rcp_a1.toml -j 4 --only lock,design,bench --out build/signoff/bench-a1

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

# The cell models of both netlist simulations are built once, ahead of
# either, so that parallel jobs do not write them together
scan-sim: $(SCAN_CELL_MODELS)

reset-x: $(RESET_X_NETLIST) tests/reset_x_tb.sv $(SCAN_CELL_MODELS)
	$(call RESET_X_SIM_RUN,$(RESET_X_NETLIST),$(SIM_DIR)/reset_x.log)

# ----------------------------------------------------------------------------
# Sign-off: every check
# ----------------------------------------------------------------------------

# Release 1.3: rebuilds revisions A and B from synthesis to GDS, then A1 and
# B1 through the functional ECO, A2 and B2 through the clock-tree and noise
# ECO and A3 and B3 through the power-recovery ECO. A3 and B3 miss the power
# goal of their configurations (signoff/pending), so they cannot pass the
# release bars, and the release goes on with the lowest-power revisions that
# sign off, A2 and B2: every check of the sign-off command with the release
# bars and every project check on each of them, and every project check on
# A3 and B3, whose sign-off runs are make signoff-a3b3. A2's sign-off run goes
# on beside the project's checks of A2 and B2, and B2's beside those of A3
# and B3: two sign-off runs side by side ran out of memory on a 47 GB
# machine. Each runs whatever the others find, and the target fails at the
# end if any of them failed.
A2_CHECKS = CLOCK_DB=build/rcp_a2/final.odb SCAN_NETLIST=build/rcp_a2/final.v RESET_X_NETLIST=build/rcp_a2/final.v
B2_CHECKS = CLOCK_DB=build/rcp_b2/final.odb SCAN_NETLIST=build/rcp_b2/final.v RESET_X_NETLIST=build/rcp_b2/final.v
A3_CHECKS = CLOCK_DB=build/rcp_a3/final.odb SCAN_NETLIST=build/rcp_a3/final.v RESET_X_NETLIST=build/rcp_a3/final.v
B3_CHECKS = CLOCK_DB=build/rcp_b3/final.odb SCAN_NETLIST=build/rcp_b3/final.v RESET_X_NETLIST=build/rcp_b3/final.v
SIGNOFF_JOBS ?= 8
A2_TARGETS = eco-check-a2 check-final-a2 clock-report glitch-check-a2 scan-sim reset-x equivalence-a2 \
             equivalence-a2-test equivalence-test-fails check-views-a2
B2_TARGETS = eco-check-b2 check-final-b2 clock-report glitch-check-b2 scan-sim reset-x equivalence-b2 \
             equivalence-b2-test check-views-b2
A3_TARGETS = eco-check-a3 check-final-a3 clock-report glitch-check-a3 scan-sim reset-x equivalence-a3 \
             equivalence-a3-test check-views-a3
B3_TARGETS = eco-check-b3 check-final-b3 clock-report glitch-check-b3 scan-sim reset-x equivalence-b3 \
             equivalence-b3-test check-views-b3

# $(call project_checks,REV): every project check of one revision
project_checks = for target in $($(1)_TARGETS); do \
	  $(MAKE) --no-print-directory $($(1)_CHECKS) $$target || { echo "FAIL: make $$target (revision $(1))"; status=1; }; \
	done

signoff: gds eco eco-a1 eco-b1 eco-a2 eco-b2 eco-a3 eco-b3
	@mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) run signoff/rcp_a2.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/a2 \
	  > build/signoff/a2.log 2>&1 & run=$$!; \
	$(call project_checks,A2); \
	$(call project_checks,B2); \
	wait $$run || status=1; cat build/signoff/a2.log; \
	$(SIGNOFF) run signoff/rcp_b2.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/b2 \
	  > build/signoff/b2.log 2>&1 & run=$$!; \
	$(call project_checks,A3); \
	$(call project_checks,B3); \
	wait $$run || status=1; cat build/signoff/b2.log; \
	[ $$status = 0 ] && echo "make signoff: every check of A2 and B2 and every project check of A3 and B3 passed" \
	  || echo "FAIL: make signoff (lines above)"; \
	exit $$status

# Sign-off runs of A3 and B3 without the release bars, one after the other:
# each ends in SIGNOFF OPEN while its power goal is open (signoff/pending),
# and the target fails if either ends in SIGNOFF FAIL
signoff-a3b3: eco-a3 eco-b3
	@mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) run signoff/rcp_a3.toml -j $(SIGNOFF_JOBS) --out build/signoff/a3 || status=1; \
	$(SIGNOFF) run signoff/rcp_b3.toml -j $(SIGNOFF_JOBS) --out build/signoff/b3 || status=1; \
	exit $$status

# Release 1.2: every check of A2 and B2, as make signoff, without A3 and B3
signoff-1.2: gds eco eco-a1 eco-b1 eco-a2 eco-b2
	@mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) run signoff/rcp_a2.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/a2 \
	  > build/signoff/a2.log 2>&1 & a2=$$!; \
	for target in $(A2_TARGETS); do \
	  $(MAKE) --no-print-directory $(A2_CHECKS) $$target || { echo "FAIL: make $$target (revision A2)"; status=1; }; \
	done; \
	for target in $(B2_TARGETS); do \
	  $(MAKE) --no-print-directory $(B2_CHECKS) $$target || { echo "FAIL: make $$target (revision B2)"; status=1; }; \
	done; \
	wait $$a2 || status=1; cat build/signoff/a2.log; \
	$(SIGNOFF) run signoff/rcp_b2.toml -j $(SIGNOFF_JOBS) --release --out build/signoff/b2 || status=1; \
	[ $$status = 0 ] && echo "make signoff-1.2: every check of A2 and B2 passed" || echo "FAIL: make signoff-1.2 (lines above)"; \
	exit $$status

# Release 1.1: the same for revisions A1 and B1, whose clock report misses
# the slew limit at the tracker's gated root (signoff/pending)
A1_CHECKS = CLOCK_DB=build/rcp_a1/final.odb SCAN_NETLIST=build/rcp_a1/final.v RESET_X_NETLIST=build/rcp_a1/final.v
B1_CHECKS = CLOCK_DB=build/rcp_b1/final.odb SCAN_NETLIST=build/rcp_b1/final.v RESET_X_NETLIST=build/rcp_b1/final.v

signoff-1.1: gds eco eco-a1 eco-b1
	status=0; \
	for target in eco-check-a1 check-final-a1 clock-report scan-sim reset-x equivalence-a1 check-views-a1; do \
	  $(MAKE) --no-print-directory $(A1_CHECKS) $$target || { echo "FAIL: make $$target (revision A1)"; status=1; }; \
	done; \
	$(SIGNOFF) run signoff/rcp_a1.toml -j 8 --out build/signoff/a1 || status=1; \
	for target in eco-check-b1 check-final-b1 clock-report scan-sim reset-x equivalence-b1 check-views-b1; do \
	  $(MAKE) --no-print-directory $(B1_CHECKS) $$target || { echo "FAIL: make $$target (revision B1)"; status=1; }; \
	done; \
	$(SIGNOFF) run signoff/rcp_b1.toml -j 8 --out build/signoff/b1 || status=1; \
	exit $$status

# Release 1.0: the same for revisions A and B
B_CHECKS = CLOCK_DB=build/rcp_b/final.odb SCAN_NETLIST=build/rcp_b/final.v RESET_X_NETLIST=build/rcp_b/final.v

signoff-1.0: gds eco
	status=0; \
	for target in check-final clock-report scan-sim reset-x check-views-a; do \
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
