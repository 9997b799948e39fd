# ----------------------------------------------------------------------------
# rev1.mk : revisions A1 and B1, the functional patch on A and B
# ----------------------------------------------------------------------------

REV1         := build/rev1
REV1_SRC     := $(REV1)/src
REV1_PATCHES := eco/rev1_tests.patch eco/rev1_fix.patch
A1_OUT       := build/rcp_a1
B1_OUT       := build/rcp_b1
REV1_LAYOUT  := eco/rev1_layout.tcl eco/rev1_route.tcl eco/rev1_close.tcl eco/round_open.tcl \
                constraints/rcp_flow.sdc flow/wire_rc.tcl flow/config_route.mk

.PHONY: rev1-src rev1-synth eco-a1 eco-b1 eco-rev1 rev1-tests-frozen equivalence-a1 equivalence-b1 \
        eco-check-a1 eco-check-b1 check-final-a1 check-final-b1 timing-a1 timing-b1

# ----------------------------------------------------------------------------
# Patched copy: the frozen sources with the tests, then the fix
# ----------------------------------------------------------------------------

REV1_FROZEN = $(shell find rtl model tb tests -type f | sort) design.json

$(eval $(call content_stamp,rev1_src,$(REV1_FROZEN) $(REV1_PATCHES) eco/rev1_design.py,))

$(REV1)/design.json: $(STAMPS)/rev1_src.hash
	rm -rf $(REV1_SRC) && mkdir -p $(REV1_SRC)
	cp -r rtl model tb tests $(REV1_SRC)/
	for patch in $(REV1_PATCHES); do patch -p1 -s -d $(REV1_SRC) < $$patch || exit 1; done
	python3 eco/rev1_design.py design.json $(REV1_SRC) > $@.new && mv $@.new $@

rev1-src: $(REV1)/design.json

# The tests alone on the frozen RTL: each of the three new cases must fail
REV1_TESTS_OUT = $(REV1)/tests_frozen

rev1-tests-frozen: $(STAMPS)/rev1_src.hash
	rm -rf $(REV1_TESTS_OUT) && mkdir -p $(REV1_TESTS_OUT)/src
	cp -r rtl model tb tests $(REV1_TESTS_OUT)/src/
	patch -p1 -s -d $(REV1_TESTS_OUT)/src < eco/rev1_tests.patch
	python3 eco/rev1_design.py design.json $(REV1_TESTS_OUT)/src > $(REV1_TESTS_OUT)/design.json
	sed 's|^design *=.*|design = "$(REV1_TESTS_OUT)/design.json"|' signoff/rcp_a1.toml > $(REV1_TESTS_OUT)/rcp.toml
	$(SIGNOFF) run $(REV1_TESTS_OUT)/rcp.toml -j 4 --only design,bench --out $(REV1_TESTS_OUT)/signoff \
	  > $(REV1_TESTS_OUT)/signoff.log 2>&1 || true
	python3 eco/rev1_expect_fail.py $(REV1_TESTS_OUT)/signoff/report.json "test=readback:(header): expected" \
	  "test=reset_ring:a_request_stable" "test=reset_core:rx_ready 1 while the FIFO is in reset"

# ----------------------------------------------------------------------------
# Synthesis of the patched copy and the changed cones
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,rev1_synth,$(STAMPS)/rev1_src.hash $(REV1)/design.json tools/synth.tcl \
  constraints/rcp_func.sdc,$(CORE_PERIOD_NS)))

$(REV1)/synth.v: $(STAMPS)/rev1_synth.hash
	$(SYNTH_CMD) $(REV1)/design.json $(REV1) > $(REV1)/synth.log 2>&1 || { tail -20 $(REV1)/synth.log; exit 1; }

rev1-synth: $(REV1)/synth.v

$(REV1)/edits_a1.tcl: $(REV1)/synth.v $(OUT)/final.v eco/rev1_pins.txt eco/cone_patch.py eco/netlist_cones.py
	python3 eco/cone_patch.py $(REV1)/synth.v $(OUT)/final.v eco/rev1_pins.txt $@ > $(REV1)/edits_a1.log
	cat $(REV1)/edits_a1.log

$(REV1)/edits_b1.tcl: $(REV1)/synth.v $(B_OUT)/final.v eco/rev1_pins.txt eco/cone_patch.py eco/netlist_cones.py
	python3 eco/cone_patch.py $(REV1)/synth.v $(B_OUT)/final.v eco/rev1_pins.txt $@ > $(REV1)/edits_b1.log
	cat $(REV1)/edits_b1.log

# The same cones on revision A's synthesized netlist give the netlist that
# sign-off compares A1's and B1's final netlists with. The new synthesis
# maps unchanged logic differently (a multiplier of the beamformer among
# it), which sign-off's own equivalence could not decide in its time.
$(REV1)/edits_synth.tcl: $(REV1)/synth.v $(OUT)/synth.v eco/rev1_pins.txt eco/cone_patch.py eco/netlist_cones.py
	python3 eco/cone_patch.py $(REV1)/synth.v $(OUT)/synth.v eco/rev1_pins.txt $@ > $(REV1)/edits_synth.log
	head -2 $(REV1)/edits_synth.log

$(REV1)/patched_synth.v: $(REV1)/edits_synth.tcl eco/rev1_netlist.tcl
	NETLIST_IN=$(OUT)/synth.v EDITS=$< VERILOG_OUT=$@ $(PNR_SCRIPT) eco/rev1_netlist.tcl \
	  > $(REV1)/patched_synth.log 2>&1 || { tail -20 $(REV1)/patched_synth.log; exit 1; }
	grep '^rev1' $(REV1)/patched_synth.log

.PHONY: equivalence-rev1
equivalence-rev1: $(REV1)/patched_synth.v
	$(call EQUIV_CMD,$(REV1)/design.json,$(REV1),$(REV1)/patched_synth.v)

# ----------------------------------------------------------------------------
# Layouts: A1 on A's final layout, B1 on B's
# ----------------------------------------------------------------------------

# REV1_LAYOUT_RULES ARGS: revision, output, start folder, start parasitics, period
define rev1_layout_rules
$(eval $(call content_stamp,rev1_$(1),$(REV1)/edits_$(1).tcl $(3)/final.def $(4)_slow.spef $(REV1_LAYOUT),$(5)))

$(2)/final.def: $(STAMPS)/rev1_$(1).hash
	@mkdir -p $(2)
	FILL_CELLS="$(FILL_CELLS)" DB_IN=$(3)/final.odb SPEF_IN=$(4) EDITS=$(REV1)/edits_$(1).tcl \
	  DB_OUT=$(2)/final.odb DEF_OUT=$$@ CORE_PERIOD_NS=$(5) \
	  $(PIN) $(PNR_SCRIPT) eco/rev1_layout.tcl > $(2)/layout.log 2>&1 || { tail -20 $(2)/layout.log; exit 1; }
	grep -E '^(rev1|round)' $(2)/layout.log

$(2)/final.odb: $(2)/final.def

$(2)/final.v: $(2)/final.def eco/write_netlist.tcl
	DB_IN=$(2)/final.odb VERILOG_OUT=$$@ FILL_CELLS="$(FILL_CELLS)" $(PIN) $(PNR_SCRIPT) eco/write_netlist.tcl

$(2)/final.gds: $(2)/final.def flow/gds_pins.py
	@mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/rcp/$(1) $(FLOW_WORK)/logs/ihp-sg13g2/rcp/$(1)
	cp $(2)/final.def $(FLOW_WORK)/results/ihp-sg13g2/rcp/$(1)/6_final.def
	$(FLOW_CMD) -j1 SYNTH_NETLIST_FILES=$(OUT)/synth.v FLOW_VARIANT=$(1) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(FLOW_WORK)/results/ihp-sg13g2/rcp/$(1)/6_final.gds $$@ \
	  $$$$(grep -c "^ *- [a-z_]*\(\[[0-9]*\]\)\? + NET" $(2)/final.def)

# Sign-off corner parasitics and timing in both modes
$(2)/parasitics_slow.spef: $(2)/final.def eco/extract_corners.tcl
	DEF_IN=$(2)/final.def SPEF_OUT=$(2)/parasitics $(PIN) $(OPENROAD) -no_init -no_splash -exit \
	  eco/extract_corners.tcl > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }

$(2)/timing.txt: $(2)/parasitics_slow.spef eco/corner_timing.tcl
	set -e; for corner in slow fast; do for mode in func shift; do \
	  CORNER=$$$$corner DB_IN=$(2)/final.odb SPEF=$(2)/parasitics_$$$$corner.spef \
	    MODE_SDC=constraints/rcp_$$$$mode.sdc REPORT_OUT=$(2)/timing_$$$${mode}_$$$$corner.txt \
	    ENDPOINTS_OUT=$(2)/timing_$$$${mode}_$$$$corner.tsv CORE_PERIOD_NS=$(5) \
	    $(PIN) $(PNR_SCRIPT) eco/corner_timing.tcl > $(2)/timing_$$$${mode}_$$$$corner.log 2>&1; \
	done; done
	for corner in slow fast; do for mode in func shift; do cat $(2)/timing_$$$${mode}_$$$$corner.txt; done; done > $$@
	cat $$@

# The final gate, as for A
$(2)/final_timing_slow.rpt $(2)/final_timing_fast.rpt: $(2)/final.def flow/report_stage.tcl
	for corner in slow fast; do \
	  DB_IN=$(2)/final.odb CORNER=$$$$corner PARASITICS=extracted CORE_PERIOD_NS=$(5) \
	    REPORT_OUT=$(2)/final_timing_$$$$corner.rpt $(PNR_SCRIPT) flow/report_stage.tcl > /dev/null || exit 1; \
	done

check-final-$(1): $(2)/final_timing_slow.rpt $(2)/final_timing_fast.rpt
	DB_IN=$(2)/final.odb DRC_OUT=$(2)/final_drc.rpt CORE_PERIOD_NS=$(5) $(PNR_SCRIPT) flow/check_final.tcl \
	  > $(2)/final_check.log 2>&1; \
	  status=$$$$?; \
	  python3 flow/check_final.py $(2)/final_check.log \
	    slow=$(2)/final_timing_slow.rpt fast=$(2)/final_timing_fast.rpt || exit 1; \
	  [ $$$$status = 0 ] || { echo "FAIL: flow/check_final.tcl exited with $$$$status ($(2)/final_check.log)"; exit 1; }

equivalence-$(1): $(2)/final.v $(REV1)/synth.v
	rm -rf $(2)/stages && cp -r $(REV1)/stages $(2)/stages
	$$(call EQUIV_CMD,$(REV1)/design.json,$(2),$(2)/final.v)

timing-$(1): $(2)/timing.txt
endef

$(eval $(call rev1_layout_rules,a1,$(A1_OUT),$(OUT),$(B_OUT)/round_0/parasitics,8.333))
$(eval $(call rev1_layout_rules,b1,$(B1_OUT),$(B_OUT),$(B_LAST)/parasitics,$(B_PERIOD)))

eco-a1: $(A1_OUT)/final.def $(A1_OUT)/final.v $(A1_OUT)/final.gds $(REV1)/patched_synth.v
eco-b1: $(B1_OUT)/final.def $(B1_OUT)/final.v $(B1_OUT)/final.gds $(REV1)/patched_synth.v
eco-rev1: eco-a1 eco-b1

# ----------------------------------------------------------------------------
# Budgets against each start, and B's own rules against A
# ----------------------------------------------------------------------------

eco-check-a1: $(A1_OUT)/final.def
	python3 eco/check_frozen.py $(OUT)/final.def $(A1_OUT)/final.def --percent 0.1

eco-check-b1: $(B1_OUT)/final.def
	status=0; \
	python3 eco/check_frozen.py $(B_OUT)/final.def $(B1_OUT)/final.def --percent 0.1 || status=1; \
	python3 eco/check_frozen.py $(OUT)/final.def $(B1_OUT)/final.def --percent 2 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of A1 and B1
# ----------------------------------------------------------------------------

$(eval $(call views_rules,a1,A1,$(A1_OUT),8.333))
$(eval $(call views_rules,b1,B1,$(B1_OUT),8.0))

.PHONY: views-a1 views-b1 check-views-a1 check-views-b1
views-a1: $(VIEWS_FILES_a1)
views-b1: $(VIEWS_FILES_b1)

# ----------------------------------------------------------------------------
# Trials of a clock-slew fix on A's final layout
# ----------------------------------------------------------------------------

# RULE_MOVE: the root net's rule (keep, default or WxS) and the move of the
# clock gate and its root buffer in um; none measures A's layout as it is
CLOCK_TRIALS = none keep_0 2x2_-60 2x2_-90 4x2_0 4x2_-90 default_0 default_-60 1x3_0 1x3_-60
TRIALS_HOME  = build/clock_trials

.PHONY: clock-trials
clock-trials: $(foreach trial,$(CLOCK_TRIALS),$(TRIALS_HOME)/$(trial)/report.txt)
	cat $^

$(TRIALS_HOME)/none/report.txt: $(B_OUT)/round_0/parasitics_slow.spef eco/clock_root.tcl
	@mkdir -p $(@D)
	for corner in slow fast; do \
	  CORNER=$$corner DB_IN=$(OUT)/final.odb SPEF=$(B_OUT)/round_0/parasitics_$$corner.spef \
	    $(PNR_SCRIPT) eco/clock_root.tcl | grep '^clock root' | sed 's/^/none /'; \
	done > $@

$(TRIALS_HOME)/%/report.txt: $(OUT)/final.def $(B_OUT)/round_0/parasitics_slow.spef eco/clock_trial.tcl \
    eco/clock_root.tcl eco/rev1_close.tcl
	@mkdir -p $(@D)
	trial=$*; TRIAL_RULE=$${trial%_*} TRIAL_MOVE_UM=$${trial##*_} FILL_CELLS="$(FILL_CELLS)" \
	  DB_IN=$(OUT)/final.odb SPEF_IN=$(B_OUT)/round_0/parasitics DB_OUT=$(@D)/final.odb DEF_OUT=$(@D)/final.def \
	  $(PNR_SCRIPT) eco/clock_trial.tcl > $(@D)/layout.log 2>&1 || { tail -5 $(@D)/layout.log; exit 1; }
	DEF_IN=$(@D)/final.def SPEF_OUT=$(@D)/parasitics $(OPENROAD) -no_init -no_splash -exit \
	  eco/extract_corners.tcl > $(@D)/extract.log 2>&1 || { tail -5 $(@D)/extract.log; exit 1; }
	for corner in slow fast; do \
	  CORNER=$$corner DB_IN=$(@D)/final.odb SPEF=$(@D)/parasitics_$$corner.spef \
	    $(PNR_SCRIPT) eco/clock_root.tcl | grep '^clock root' | sed 's/^/$* /'; \
	done > $@
