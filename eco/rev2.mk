# ----------------------------------------------------------------------------
# rev2.mk : revisions A2 and B2, the clock-tree and noise ECO on A1 and B1
# ----------------------------------------------------------------------------

include tools/equivalence.mk

A2_OUT        := build/rcp_a2
B2_OUT        := build/rcp_b2
STDCELL_FAST  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The glitch bound, as a share of the supply, and the share of it that a
# resize aims at (specification, section 13)
GLITCH_BOUND  := 0.30
GLITCH_TARGET := 0.85
GLITCH_CHECK   = python3 flow/glitch_check.py $(1)/victims.tsv $(1)/drivers.tsv $(1)/parasitics_fast.spef \
                 $(STDCELL_FAST) --bound $(GLITCH_BOUND) --port-driver sg13g2_buf_4/X --report $(2) --label $(3)

# The tracker's gated root: a second root buffer on the root net takes the
# east side (record rev2-eco, section 2)
TREE_TOPOLOGY := root
REV2_LAYOUT   := eco/rev2_layout.tcl eco/rev2_tree.tcl eco/rev2_close.tcl eco/rev1_route.tcl eco/round_open.tcl \
                 tools/trunk_layers.tcl constraints/rcp_flow.sdc flow/wire_rc.tcl flow/config_route.mk

.PHONY: eco-a2 eco-b2 eco-rev2 equivalence-a2 equivalence-b2 equivalence-a2-test equivalence-b2-test \
        equivalence-test-fails eco-check-a2 eco-check-b2 check-final-a2 check-final-b2 timing-a2 timing-b2 \
        glitch-check-a1 glitch-check-b1 glitch-check-a2 glitch-check-b2 glitch-check-fails

# ----------------------------------------------------------------------------
# Glitch check of a routed layout
# ----------------------------------------------------------------------------

# GLITCH_RULES ARGS: revision, layout folder
# The table is kept whatever the verdict, since the noise fix reads it; the
# target glitch-check-REV fails with the check.
define glitch_rules
$(2)/victims.tsv: $(2)/parasitics_slow.spef flow/glitch_nets.tcl constraints/rcp_func.sdc
	DB_IN=$(2)/final.odb SPEF=$(2)/parasitics_fast.spef VICTIMS_OUT=$(2)/victims.tsv DRIVERS_OUT=$(2)/drivers.tsv \
	  $(PIN) $(PNR_SCRIPT) flow/glitch_nets.tcl > $(2)/glitch_nets.log 2>&1 || { tail -20 $(2)/glitch_nets.log; exit 1; }
	grep '^glitch nets' $(2)/glitch_nets.log

$(2)/glitch.txt: $(2)/victims.tsv flow/glitch_check.py
	$(call GLITCH_CHECK,$(2),$(2)/glitch.tsv,$(1)) > $$@.new; status=$$$$?; \
	  [ $$$$status = 0 ] || [ $$$$status = 1 ] || { cat $$@.new; exit 1; }; \
	  echo $$$$status > $(2)/glitch.status; mv $$@.new $$@

glitch-check-$(1): $(2)/glitch.txt
	cat $(2)/glitch.txt
	[ "$$$$(cat $(2)/glitch.status)" = 0 ]
endef

# ----------------------------------------------------------------------------
# Layouts: A2 on A1's final layout, B2 on B1's
# ----------------------------------------------------------------------------

# Stage 1 splits the tree's root and mends the nets over the bound in the
# start; stage 2 mends those that stage 1's new routes put over it.
# REV2_LAYOUT_RULES ARGS: revision, output, start folder, period
define rev2_layout_rules
$(2)/stage_1/noise_edits.tcl: $(3)/glitch.txt eco/noise_fix.py
	@mkdir -p $$(@D)
	python3 eco/noise_fix.py $(3)/glitch.tsv $(STDCELL_FAST) $$@ --bound $(GLITCH_BOUND) --target $(GLITCH_TARGET)

$(eval $(call content_stamp,rev2_$(1)_1,$(2)/stage_1/noise_edits.tcl $(3)/final.def $(3)/parasitics_slow.spef \
  $(REV2_LAYOUT),$(4) $(TREE_TOPOLOGY)))

$(2)/stage_1/final.def: $(STAMPS)/rev2_$(1)_1.hash
	@mkdir -p $$(@D)
	TREE_TOPOLOGY=$(TREE_TOPOLOGY) NOISE_EDITS=$$(@D)/noise_edits.tcl FILL_CELLS="$(FILL_CELLS)" \
	  DB_IN=$(3)/final.odb SPEF_IN=$(3)/parasitics DB_OUT=$$(@D)/final.odb DEF_OUT=$$@ CORE_PERIOD_NS=$(4) \
	  $(PIN) $(PNR_SCRIPT) eco/rev2_layout.tcl > $$(@D)/layout.log 2>&1 || { tail -20 $$(@D)/layout.log; exit 1; }
	grep -E '^(rev|round)' $$(@D)/layout.log

$(2)/stage_1/final.odb: $(2)/stage_1/final.def

$(2)/stage_1/parasitics_slow.spef: $(2)/stage_1/final.def eco/extract_corners.tcl
	DEF_IN=$(2)/stage_1/final.def SPEF_OUT=$(2)/stage_1/parasitics $(PIN) $(OPENROAD) -no_init -no_splash -exit \
	  eco/extract_corners.tcl > $(2)/stage_1/extract.log 2>&1 || { tail -20 $(2)/stage_1/extract.log; exit 1; }

$(call glitch_rules,$(1)_stage_1,$(2)/stage_1)

$(2)/stage_2/noise_edits.tcl: $(2)/stage_1/glitch.txt eco/noise_fix.py
	@mkdir -p $$(@D)
	python3 eco/noise_fix.py $(2)/stage_1/glitch.tsv $(STDCELL_FAST) $$@ --bound $(GLITCH_BOUND) --target $(GLITCH_TARGET)

$(eval $(call content_stamp,rev2_$(1)_2,$(2)/stage_2/noise_edits.tcl $(2)/stage_1/final.def \
  $(2)/stage_1/parasitics_slow.spef $(REV2_LAYOUT),$(4)))

$(2)/final.def: $(STAMPS)/rev2_$(1)_2.hash
	@mkdir -p $(2)/stage_2
	TREE_TOPOLOGY=none NOISE_EDITS=$(2)/stage_2/noise_edits.tcl FILL_CELLS="$(FILL_CELLS)" \
	  DB_IN=$(2)/stage_1/final.odb SPEF_IN=$(2)/stage_1/parasitics DB_OUT=$(2)/final.odb DEF_OUT=$$@ \
	  CORE_PERIOD_NS=$(4) $(PIN) $(PNR_SCRIPT) eco/rev2_layout.tcl > $(2)/layout.log 2>&1 \
	  || { tail -20 $(2)/layout.log; exit 1; }
	grep -E '^(rev|round)' $(2)/layout.log

$(2)/final.odb: $(2)/final.def
endef

# ----------------------------------------------------------------------------
# Views, timing and checks of an ECO revision's final layout
# ----------------------------------------------------------------------------

# REVISION_RULES ARGS: revision, output, period
define revision_rules

$(2)/final.v: $(2)/final.def eco/write_netlist.tcl
	DB_IN=$(2)/final.odb VERILOG_OUT=$$@ FILL_CELLS="$(FILL_CELLS)" $(PIN) $(PNR_SCRIPT) eco/write_netlist.tcl

$(2)/final.gds: $(2)/final.def flow/gds_pins.py
	@mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/rcp/$(1) $(FLOW_WORK)/logs/ihp-sg13g2/rcp/$(1)
	cp $(2)/final.def $(FLOW_WORK)/results/ihp-sg13g2/rcp/$(1)/6_final.def
	$(FLOW_CMD) -j1 SYNTH_NETLIST_FILES=$(OUT)/synth.v FLOW_VARIANT=$(1) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(FLOW_WORK)/results/ihp-sg13g2/rcp/$(1)/6_final.gds $$@ \
	  $$$$(grep -c "^ *- [a-z_]*\(\[[0-9]*\]\)\? + NET" $(2)/final.def)

$(2)/parasitics_slow.spef: $(2)/final.def eco/extract_corners.tcl
	DEF_IN=$(2)/final.def SPEF_OUT=$(2)/parasitics $(PIN) $(OPENROAD) -no_init -no_splash -exit \
	  eco/extract_corners.tcl > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }

$(2)/timing.txt: $(2)/parasitics_slow.spef eco/corner_timing.tcl
	set -e; for corner in slow fast; do for mode in func shift; do \
	  CORNER=$$$$corner DB_IN=$(2)/final.odb SPEF=$(2)/parasitics_$$$$corner.spef \
	    MODE_SDC=constraints/rcp_$$$$mode.sdc REPORT_OUT=$(2)/timing_$$$${mode}_$$$$corner.txt \
	    ENDPOINTS_OUT=$(2)/timing_$$$${mode}_$$$$corner.tsv CORE_PERIOD_NS=$(3) \
	    $(PIN) $(PNR_SCRIPT) eco/corner_timing.tcl > $(2)/timing_$$$${mode}_$$$$corner.log 2>&1; \
	done; done
	for corner in slow fast; do for mode in func shift; do cat $(2)/timing_$$$${mode}_$$$$corner.txt; done; done > $$@
	cat $$@

$(2)/final_timing_slow.rpt $(2)/final_timing_fast.rpt: $(2)/final.def flow/report_stage.tcl
	for corner in slow fast; do \
	  DB_IN=$(2)/final.odb CORNER=$$$$corner PARASITICS=extracted CORE_PERIOD_NS=$(3) \
	    REPORT_OUT=$(2)/final_timing_$$$$corner.rpt $(PNR_SCRIPT) flow/report_stage.tcl > /dev/null || exit 1; \
	done

check-final-$(1): $(2)/final_timing_slow.rpt $(2)/final_timing_fast.rpt
	DB_IN=$(2)/final.odb DRC_OUT=$(2)/final_drc.rpt CORE_PERIOD_NS=$(3) $(PNR_SCRIPT) flow/check_final.tcl \
	  > $(2)/final_check.log 2>&1; \
	  status=$$$$?; \
	  python3 flow/check_final.py $(2)/final_check.log \
	    slow=$(2)/final_timing_slow.rpt fast=$(2)/final_timing_fast.rpt || exit 1; \
	  [ $$$$status = 0 ] || { echo "FAIL: flow/check_final.tcl exited with $$$$status ($(2)/final_check.log)"; exit 1; }

# The final netlist against the patched RTL, in func and in test mode
equivalence-$(1): $(2)/final.v $(REV1)/synth.v
	rm -rf $(2)/stages && cp -r $(REV1)/stages $(2)/stages
	$$(call EQUIV_CMD,$(REV1)/design.json,$(2),$(2)/final.v)

equivalence-$(1)-test: $(2)/final.v $(REV1)/synth.v
	rm -rf $(2)/test/stages && mkdir -p $(2)/test && cp -r $(REV1)/stages $(2)/test/stages
	$$(call EQUIV_TEST_CMD,$(REV1)/design.json,$(2)/test,$(2)/final.v)

timing-$(1): $(2)/timing.txt

# Ends near the limits: setup under 0.25 ns at the slow corner and hold under
# 0.08 ns at the fast corner, in func and shift, with the counts
$(2)/endpoints.txt: $(2)/parasitics_slow.spef eco/corner_timing.tcl
	set -e; for corner in slow fast; do for mode in func shift; do \
	  limit=$$$$( [ $$$$corner = slow ] && echo 0.25 || echo 0.08 ); \
	  CORNER=$$$$corner DB_IN=$(2)/final.odb SPEF=$(2)/parasitics_$$$$corner.spef SLACK_LIMIT=$$$$limit \
	    MODE_SDC=constraints/rcp_$$$$mode.sdc REPORT_OUT=$(2)/near_$$$${mode}_$$$$corner.txt \
	    ENDPOINTS_OUT=$(2)/near_$$$${mode}_$$$$corner.tsv CORE_PERIOD_NS=$(3) \
	    $(PIN) $(PNR_SCRIPT) eco/corner_timing.tcl > $(2)/near_$$$${mode}_$$$$corner.log 2>&1; \
	done; done
	{ for mode in func shift; do \
	    echo "$(1) $$$$mode setup ends under 0.25 ns at the slow corner:" \
	      $$$$(awk -F'\t' '$$$$1 == "max"' $(2)/near_$$$${mode}_slow.tsv | wc -l); \
	    echo "$(1) $$$$mode hold ends under 0.08 ns at the fast corner:" \
	      $$$$(awk -F'\t' '$$$$1 == "min"' $(2)/near_$$$${mode}_fast.tsv | wc -l); \
	  done; } > $$@
	cat $$@

endpoints-$(1): $(2)/endpoints.txt
endef

$(eval $(call glitch_rules,a1,$(A1_OUT)))
$(eval $(call glitch_rules,b1,$(B1_OUT)))
$(eval $(call rev2_layout_rules,a2,$(A2_OUT),$(A1_OUT),8.333))
$(eval $(call rev2_layout_rules,b2,$(B2_OUT),$(B1_OUT),$(B_PERIOD)))
$(eval $(call revision_rules,a2,$(A2_OUT),8.333))
$(eval $(call revision_rules,b2,$(B2_OUT),$(B_PERIOD)))
$(eval $(call glitch_rules,a2,$(A2_OUT)))
$(eval $(call glitch_rules,b2,$(B2_OUT)))

eco-a2: $(A2_OUT)/final.def $(A2_OUT)/final.v $(A2_OUT)/final.gds $(REV1)/patched_synth.v
eco-b2: $(B2_OUT)/final.def $(B2_OUT)/final.v $(B2_OUT)/final.gds $(REV1)/patched_synth.v
eco-rev2: eco-a2 eco-b2

# ----------------------------------------------------------------------------
# The glitch check on a bad input
# ----------------------------------------------------------------------------

# A copy of A2's fast parasitics whose couplings on rst_core_n's port net are
# twenty times as large must fail on that net
GLITCH_BAD := $(A2_OUT)/glitch_bad

glitch-check-fails: $(A2_OUT)/victims.tsv
	@mkdir -p $(GLITCH_BAD)
	cp $(A2_OUT)/victims.tsv $(A2_OUT)/drivers.tsv $(GLITCH_BAD)/
	python3 eco/scale_coupling.py $(A2_OUT)/parasitics_fast.spef rst_core_n 20 $(GLITCH_BAD)/parasitics_fast.spef
	$(call GLITCH_CHECK,$(GLITCH_BAD),$(GLITCH_BAD)/glitch.tsv,bad) > $(GLITCH_BAD)/glitch.txt; status=$$?; \
	  tail -1 $(GLITCH_BAD)/glitch.txt; \
	  if [ $$status = 1 ] && grep -q '^FAIL glitch check bad: .* over' $(GLITCH_BAD)/glitch.txt \
	     && grep -q '^[0-9.]*	rst_core_n	' $(GLITCH_BAD)/glitch.tsv \
	     && awk -F'\t' '$$2 == "rst_core_n" && $$1 > $(GLITCH_BOUND) {found = 1} END {exit !found}' $(GLITCH_BAD)/glitch.tsv; \
	  then echo "glitch check: failed as expected on rst_core_n"; \
	  else echo "FAIL glitch-check-fails: exit status $$status, or rst_core_n not over the bound"; exit 1; fi

# ----------------------------------------------------------------------------
# Test mode: the receiver's reset bypass
# ----------------------------------------------------------------------------

# A copy of A2's final netlist whose bypass mux takes rst_rx_n alone, as
# before F3, is equal to the patched RTL with test_mode at 0 and must differ
# from it with test_mode at 1
equivalence-test-fails: $(A2_OUT)/final.v $(REV1)/synth.v
	@mkdir -p $(A2_OUT)/miswired
	python3 eco/miswire_bypass.py $(A2_OUT)/final.v $(A2_OUT)/miswired/final.v
	rm -rf $(A2_OUT)/miswired/stages && cp -r $(REV1)/stages $(A2_OUT)/miswired/stages
	$(call EQUIV_TEST_CMD,$(REV1)/design.json,$(A2_OUT)/miswired,$(A2_OUT)/miswired/final.v) \
	  > $(CURDIR)/$(A2_OUT)/miswired/equivalence.log 2>&1; status=$$?; cd $(CURDIR); \
	  tail -5 $(A2_OUT)/miswired/equivalence.log; \
	  if [ $$status != 0 ] && python3 eco/equivalence_verdict.py $(A2_OUT)/miswired/eq/report.json NOT-EQUIVALENT; \
	  then echo "equivalence in test mode: failed as expected on the miswired bypass"; \
	  else echo "FAIL equivalence-test-fails: exit status $$status, or no difference found"; exit 1; fi

# ----------------------------------------------------------------------------
# Budgets against each start, and B's own rules against A
# ----------------------------------------------------------------------------

eco-check-a2: $(A2_OUT)/final.def
	python3 eco/check_frozen.py $(A1_OUT)/final.def $(A2_OUT)/final.def --percent 0.1

eco-check-b2: $(B2_OUT)/final.def
	status=0; \
	python3 eco/check_frozen.py $(B1_OUT)/final.def $(B2_OUT)/final.def --percent 0.1 || status=1; \
	python3 eco/check_frozen.py $(OUT)/final.def $(B2_OUT)/final.def --percent 2 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views of A2 and B2
# ----------------------------------------------------------------------------

$(eval $(call views_rules,a2,A2,$(A2_OUT),8.333))
$(eval $(call views_rules,b2,B2,$(B2_OUT),8.0))

.PHONY: views-a2 views-b2 check-views-a2 check-views-b2
views-a2: $(VIEWS_FILES_a2)
views-b2: $(VIEWS_FILES_b2)

# ----------------------------------------------------------------------------
# Trials of the root's topology on A1's final layout
# ----------------------------------------------------------------------------

# Each topology of eco/rev2_tree.tcl alone, without noise edits, at four
# threads: clock report at both corners in func, setup at the slow corner and
# hold at the fast one on the extracted layout (record rev2-eco, section 2)
TREE_TRIALS      = gate root split
TREE_TRIALS_HOME = build/tree_trials

.PHONY: tree-trials
tree-trials: $(foreach trial,$(TREE_TRIALS),$(TREE_TRIALS_HOME)/$(trial)/report.txt)
	cat $^

$(TREE_TRIALS_HOME)/%/report.txt: $(A1_OUT)/final.def $(A1_OUT)/parasitics_slow.spef $(REV2_LAYOUT) \
    flow/clock_report.tcl eco/corner_timing.tcl
	@mkdir -p $(@D)
	TREE_TOPOLOGY=$* NOISE_EDITS= FILL_CELLS="$(FILL_CELLS)" DB_IN=$(A1_OUT)/final.odb SPEF_IN=$(A1_OUT)/parasitics \
	  DB_OUT=$(@D)/final.odb DEF_OUT=$(@D)/final.def CORE_PERIOD_NS=8.333 \
	  $(call PNR_SCRIPT_THREADS,4) eco/rev2_layout.tcl > $(@D)/layout.log 2>&1 || { tail -5 $(@D)/layout.log; exit 1; }
	DEF_IN=$(@D)/final.def SPEF_OUT=$(@D)/parasitics $(OPENROAD) -no_init -no_splash -exit \
	  eco/extract_corners.tcl > $(@D)/extract.log 2>&1 || { tail -5 $(@D)/extract.log; exit 1; }
	for corner in slow fast; do \
	  CORNER=$$corner DB_IN=$(@D)/final.odb SPEF=$(@D)/parasitics_$$corner.spef MODE_SDC=constraints/rcp_func.sdc \
	    REPORT_OUT=$(@D)/timing_$$corner.txt ENDPOINTS_OUT=$(@D)/timing_$$corner.tsv CORE_PERIOD_NS=8.333 \
	    $(call PNR_SCRIPT_THREADS,4) eco/corner_timing.tcl > $(@D)/timing_$$corner.log 2>&1 || exit 1; \
	  DB_IN=$(@D)/final.odb CORNER=$$corner PARASITICS=extracted $(call PNR_SCRIPT_THREADS,4) flow/clock_report.tcl \
	    > $(@D)/clock_$$corner.log 2>&1; \
	done
	{ grep -E '^rev2: topology' $(@D)/layout.log; \
	  grep -h -E '^(setup_wns|hold_wns)' $(@D)/timing_slow.txt | sed 's/^/slow /'; \
	  grep -h -E '^(setup_wns|hold_wns)' $(@D)/timing_fast.txt | sed 's/^/fast /'; \
	  grep -h -E '^(PASS|FAIL)' $(@D)/clock_slow.log $(@D)/clock_fast.log | grep -v leads; } | sed 's/^/$* /' > $@
