# ----------------------------------------------------------------------------
# eco.mk : revision B, timing rounds on revision A's final layout
# ----------------------------------------------------------------------------

B_OUT      ?= build/rcp_b
B_PERIOD   := 8.0
B_ROUNDS   := 1 2
B_LAST     := $(B_OUT)/round_$(lastword $(B_ROUNDS))
B_CONFIG   := signoff/rcp_b.toml
B_CORNERS  := slow typ fast
B_MODES    := func shift

# A pinned CPU list for the layout and extraction runs, such as "taskset -c 4-7"
PIN        ?=

# The period reaches the SDC through the environment of each run alone: as a
# make variable it would enter revision A's synthesis stamp and rebuild A
B_RUN       = CORE_PERIOD_NS=$(B_PERIOD) $(PIN)

.PHONY: eco eco-start eco-check eco-check-fail equivalence-b signoff-b

# Each round reads the parasitics of the round before
.PRECIOUS: $(B_OUT)/round_%/parasitics_slow.spef

# ----------------------------------------------------------------------------
# Round 0: revision A's final layout and its sign-off parasitics
# ----------------------------------------------------------------------------

$(eval $(call content_stamp,b_start,$(OUT)/final.def $(OUT)/final.odb,))

$(B_OUT)/round_0/layout.def: $(STAMPS)/b_start.hash
	@mkdir -p $(@D)
	cp $(OUT)/final.odb $(@D)/layout.odb
	cp $(OUT)/final.def $@

$(B_OUT)/round_%/parasitics_slow.spef: $(B_OUT)/round_%/layout.def eco/extract_corners.tcl
	DEF_IN=$< SPEF_OUT=$(@D)/parasitics $(PIN) $(OPENROAD) -no_init -no_splash -exit \
	  eco/extract_corners.tcl > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing of a round at every corner and mode
# ----------------------------------------------------------------------------

$(B_OUT)/round_%/timing.txt: $(B_OUT)/round_%/parasitics_slow.spef eco/corner_timing.tcl eco/endpoint_groups.py
	set -e; for corner in $(B_CORNERS); do for mode in $(B_MODES); do \
	  CORNER=$$corner DB_IN=$(@D)/layout.odb SPEF=$(@D)/parasitics_$$corner.spef \
	    MODE_SDC=constraints/rcp_$$mode.sdc REPORT_OUT=$(@D)/timing_$${mode}_$$corner.txt \
	    ENDPOINTS_OUT=$(@D)/timing_$${mode}_$$corner.tsv \
	    $(B_RUN) $(PNR_SCRIPT) eco/corner_timing.tcl > $(@D)/timing_$${mode}_$$corner.log 2>&1; \
	done; done
	{ for corner in $(B_CORNERS); do for mode in $(B_MODES); do \
	    cat $(@D)/timing_$${mode}_$$corner.txt; \
	  done; done; \
	  python3 eco/endpoint_groups.py $(@D)/timing_func_slow.tsv; } > $@.new
	mv $@.new $@
	cat $@

eco-start: $(B_OUT)/round_0/timing.txt

# ----------------------------------------------------------------------------
# Rounds: each on a copy of the previous round's database
# ----------------------------------------------------------------------------

B_ROUND_HOOKS = eco/round_open.tcl eco/round_close.tcl constraints/rcp_flow.sdc constraints/rcp_func.sdc \
                flow/wire_rc.tcl flow/config_route.mk

# ROUND ARGS: round, previous round
define eco_round
$(eval $(call content_stamp,b_round_$(1),$(B_OUT)/round_$(2)/layout.def $(B_OUT)/round_$(2)/parasitics_slow.spef \
  eco/round_$(1).tcl $(B_ROUND_HOOKS),$(B_PERIOD)))

$(B_OUT)/round_$(1)/layout.def: $(STAMPS)/b_round_$(1).hash
	@mkdir -p $$(@D)
	FILL_CELLS="$(FILL_CELLS)" DB_IN=$(B_OUT)/round_$(2)/layout.odb SPEF_IN=$(B_OUT)/round_$(2)/parasitics \
	  DB_OUT=$$(@D)/layout.odb DEF_OUT=$$@ \
	  $(B_RUN) $(PNR_SCRIPT) eco/round_$(1).tcl > $$(@D)/round.log 2>&1 || { tail -20 $$(@D)/round.log; exit 1; }
	grep '^round' $$(@D)/round.log
endef

$(foreach round,$(B_ROUNDS),$(eval $(call eco_round,$(round),$(shell expr $(round) - 1))))

# ----------------------------------------------------------------------------
# Revision B's final layout, netlist and GDS
# ----------------------------------------------------------------------------

# The GDS is streamed by the stock flow in a variant of its own, so that
# revision A's results stay as they are
B_VARIANT = b
B_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rcp/$(B_VARIANT)
B_LOGS    = $(FLOW_WORK)/logs/ihp-sg13g2/rcp/$(B_VARIANT)

$(B_OUT)/final.def: $(B_LAST)/layout.def $(B_LAST)/timing.txt
	cp $(B_LAST)/layout.odb $(B_OUT)/final.odb
	cp $(B_LAST)/layout.def $@

$(B_OUT)/final.odb: $(B_OUT)/final.def

$(B_OUT)/final.v: $(B_OUT)/final.def eco/write_netlist.tcl
	DB_IN=$(B_OUT)/final.odb VERILOG_OUT=$@ FILL_CELLS="$(FILL_CELLS)" $(PIN) $(PNR_SCRIPT) eco/write_netlist.tcl

$(B_OUT)/final.gds: $(B_OUT)/final.def flow/gds_pins.py
	@mkdir -p $(B_RESULTS) $(B_LOGS)
	cp $(B_OUT)/final.def $(B_RESULTS)/6_final.def
	$(FLOW_CMD) -j1 SYNTH_NETLIST_FILES=$(OUT)/synth.v FLOW_VARIANT=$(B_VARIANT) do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(B_RESULTS)/6_final.gds $@ $$(grep -c "^ *- [a-z_]*\(\[[0-9]*\]\)\? + NET" $(B_OUT)/final.def)

eco: $(B_OUT)/final.def $(B_OUT)/final.v $(B_OUT)/final.gds

# ----------------------------------------------------------------------------
# Checks of revision B against revision A
# ----------------------------------------------------------------------------

eco-check: $(B_OUT)/final.def
	python3 eco/check_frozen.py $(OUT)/final.def $(B_OUT)/final.def

# A power-grid stripe 1 nm off and a mirrored SRAM must each fail the check
B_BAD_CASES = tests/cases/frozen_grid_moved.def tests/cases/frozen_sram_moved.def

eco-check-fail: tests/cases/frozen_start.def $(B_BAD_CASES)
	@for case in $(B_BAD_CASES); do \
	  if python3 eco/check_frozen.py tests/cases/frozen_start.def $$case > /dev/null; then \
	    echo "FAIL: eco/check_frozen.py passed $$case"; exit 1; \
	  fi; \
	  echo "PASS: eco/check_frozen.py refused $$case"; \
	done

equivalence-b: $(B_OUT)/final.v
	rm -rf $(B_OUT)/stages && cp -r $(OUT)/stages $(B_OUT)/stages
	$(call EQUIV_CMD,$(DESIGN_JSON),$(B_OUT),$(B_OUT)/final.v)

signoff-b: eco
	$(SIGNOFF) run $(B_CONFIG) -j 8 --out build/signoff/b
