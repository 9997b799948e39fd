# ----------------------------------------------------------------------------
# rev3.mk : revisions A3 and B3, the power-recovery ECO on A2 and B2
# ----------------------------------------------------------------------------

A3_OUT := build/rcp_a3
B3_OUT := build/rcp_b3

# Guards of the downsizing (specification, section 15), each inside its
# limit: slew at every tree pin, each register's clock from its clock's mean,
# the margin inside each SRAM's lead band, and the setup and hold bands that
# an end keeps, or under which it loses nothing. The cells on trunk nets keep
# their size (POWER_TRUNKS at 0).
POWER_SLEW_GUARD   := 0.135
POWER_SPREAD_GUARD := 0.27
POWER_LEAD_GUARD   := 0.02
POWER_SETUP_GUARD  := 0.25
POWER_HOLD_GUARD   := 0.08
POWER_TRUNKS       := 0
POWER_GUARDS        = POWER_SLEW_GUARD=$(POWER_SLEW_GUARD) POWER_SPREAD_GUARD=$(POWER_SPREAD_GUARD) \
                      POWER_LEAD_GUARD=$(POWER_LEAD_GUARD) POWER_SETUP_GUARD=$(POWER_SETUP_GUARD) \
                      POWER_HOLD_GUARD=$(POWER_HOLD_GUARD) POWER_TRUNKS=$(POWER_TRUNKS)

REV3_LAYOUT := eco/rev3_layout.tcl eco/rev3_settle.tcl eco/rev3_power.tcl eco/rev2_close.tcl eco/rev1_route.tcl eco/round_open.tcl \
               tools/trunk_layers.tcl constraints/rcp_flow.sdc flow/wire_rc.tcl flow/config_route.mk

.PHONY: eco-a3 eco-b3 eco-rev3 eco-check-a3 eco-check-b3 frozen-except-fails views-a3 views-b3

# ----------------------------------------------------------------------------
# Layouts: A3 on A2's final layout, B3 on B2's
# ----------------------------------------------------------------------------

# Stage 1 gives the tree's drivers smaller sizes. Stage 2 reads stage 1's
# extraction, gives back the cells whose new routes broke a guard, and mends
# the reset and clock nets that those routes put over the glitch bound, as
# the noise rounds of revisions A2 and B2 do.
# REV3_LAYOUT_RULES ARGS: revision, output, start folder, period
define rev3_layout_rules
$(2)/stage_1/power_floors.tcl: $(3)/glitch.txt eco/power_floors.py
	@mkdir -p $$(@D)
	python3 eco/power_floors.py $(3)/glitch.tsv $(STDCELL_FAST) $$@ --bound $(GLITCH_BOUND) --target $(GLITCH_TARGET)

$(eval $(call content_stamp,rev3_$(1)_1,$(2)/stage_1/power_floors.tcl $(3)/final.def $(3)/parasitics_slow.spef \
  $(REV3_LAYOUT),$(4) $(POWER_GUARDS)))

$(2)/stage_1/final.def: $(STAMPS)/rev3_$(1)_1.hash
	@mkdir -p $$(@D)
	$$(POWER_GUARDS) POWER_FLOORS=$$(@D)/power_floors.tcl POWER_SIZES_OUT=$$(@D)/power_sizes.tcl FILL_CELLS="$(FILL_CELLS)" \
	  DB_IN=$(3)/final.odb SPEF_IN=$(3)/parasitics DB_OUT=$$(@D)/final.odb DEF_OUT=$$@ CORE_PERIOD_NS=$(4) \
	  $(PIN) $(PNR_SCRIPT) eco/rev3_layout.tcl > $$(@D)/layout.log 2>&1 || { tail -20 $$(@D)/layout.log; exit 1; }
	grep -E '^(rev|round)' $$(@D)/layout.log

$(2)/stage_1/final.odb: $(2)/stage_1/final.def

$(2)/stage_1/parasitics_slow.spef: $(2)/stage_1/final.def eco/extract_corners.tcl
	DEF_IN=$(2)/stage_1/final.def SPEF_OUT=$(2)/stage_1/parasitics $(PIN) $(OPENROAD) -no_init -no_splash -exit \
	  eco/extract_corners.tcl > $(2)/stage_1/extract.log 2>&1 || { tail -20 $(2)/stage_1/extract.log; exit 1; }

$(call glitch_rules,$(1)_stage_1,$(2)/stage_1)

$(2)/stage_2/noise_edits.tcl: $(2)/stage_1/glitch.txt eco/noise_fix.py
	@mkdir -p $$(@D)
	python3 eco/noise_fix.py $(2)/stage_1/glitch.tsv $(STDCELL_FAST) $$@ --bound $(GLITCH_BOUND) --target $(GLITCH_TARGET)

$(eval $(call content_stamp,rev3_$(1)_2,$(2)/stage_2/noise_edits.tcl $(2)/stage_1/final.def \
  $(2)/stage_1/parasitics_slow.spef $(REV3_LAYOUT),$(4) $(POWER_GUARDS)))

$(2)/final.def: $(STAMPS)/rev3_$(1)_2.hash
	@mkdir -p $(2)/stage_2
	$$(POWER_GUARDS) POWER_FLOORS=$(2)/stage_1/power_floors.tcl POWER_START_SIZES=$(2)/stage_1/power_sizes.tcl \
	  NOISE_EDITS=$(2)/stage_2/noise_edits.tcl FILL_CELLS="$(FILL_CELLS)" \
	  DB_IN=$(2)/stage_1/final.odb SPEF_IN=$(2)/stage_1/parasitics DB_OUT=$(2)/final.odb DEF_OUT=$$@ \
	  CORE_PERIOD_NS=$(4) $(PIN) $(PNR_SCRIPT) eco/rev3_settle.tcl > $(2)/layout.log 2>&1 \
	  || { tail -20 $(2)/layout.log; exit 1; }
	grep -E '^(rev|round)' $(2)/layout.log

$(2)/final.odb: $(2)/final.def
endef

$(eval $(call rev3_layout_rules,a3,$(A3_OUT),$(A2_OUT),8.333))
$(eval $(call rev3_layout_rules,b3,$(B3_OUT),$(B2_OUT),$(B_PERIOD)))
$(eval $(call revision_rules,a3,$(A3_OUT),8.333))
$(eval $(call revision_rules,b3,$(B3_OUT),$(B_PERIOD)))
$(eval $(call glitch_rules,a3,$(A3_OUT)))
$(eval $(call glitch_rules,b3,$(B3_OUT)))

eco-a3: $(A3_OUT)/final.def $(A3_OUT)/final.v $(A3_OUT)/final.gds $(REV1)/patched_synth.v
eco-b3: $(B3_OUT)/final.def $(B3_OUT)/final.v $(B3_OUT)/final.gds $(REV1)/patched_synth.v
eco-rev3: eco-a3 eco-b3

# ----------------------------------------------------------------------------
# Budgets against each start, and B's own rules against A
# ----------------------------------------------------------------------------

# The exceptions of each sign-off configuration are generated from the
# layouts (eco/frozen_except.py) and committed; the check fails where the
# committed list and the layouts differ
eco-check-a3: $(A3_OUT)/final.def
	status=0; \
	python3 eco/check_frozen.py $(A2_OUT)/final.def $(A3_OUT)/final.def --percent 0.1 || status=1; \
	python3 eco/frozen_except.py $(A2_OUT)/final.def $(A3_OUT)/final.def signoff/rcp_a3_except.toml --check || status=1; \
	exit $$status

eco-check-b3: $(B3_OUT)/final.def
	status=0; \
	python3 eco/check_frozen.py $(B2_OUT)/final.def $(B3_OUT)/final.def --percent 0.1 || status=1; \
	python3 eco/check_frozen.py $(OUT)/final.def $(B3_OUT)/final.def --percent 2 || status=1; \
	python3 eco/frozen_except.py $(B2_OUT)/final.def $(B3_OUT)/final.def signoff/rcp_b3_except.toml --check || status=1; \
	exit $$status

# A copy of A3's list without its first name must fail
frozen-except-fails: $(A3_OUT)/final.def
	@mkdir -p $(A3_OUT)/bad
	awk '/^  "/ && !dropped {dropped = 1; next} {print}' signoff/rcp_a3_except.toml > $(A3_OUT)/bad/except.toml
	python3 eco/frozen_except.py $(A2_OUT)/final.def $(A3_OUT)/final.def $(A3_OUT)/bad/except.toml --check \
	  > $(A3_OUT)/bad/except.txt; status=$$?; cat $(A3_OUT)/bad/except.txt; \
	if [ $$status = 1 ] && grep -q '^FAIL frozen exceptions: .* differs from the layouts' $(A3_OUT)/bad/except.txt; \
	then echo "frozen exceptions: failed as expected on a list without one name"; \
	else echo "FAIL frozen-except-fails: exit status $$status, or no difference found"; exit 1; fi

# ----------------------------------------------------------------------------
# Hand-off views of A3 and B3
# ----------------------------------------------------------------------------

$(eval $(call views_rules,a3,A3,$(A3_OUT),8.333))
$(eval $(call views_rules,b3,B3,$(B3_OUT),8.0))

views-a3: $(VIEWS_FILES_a3)
views-b3: $(VIEWS_FILES_b3)

# ----------------------------------------------------------------------------
# Power breakdown at the workload
# ----------------------------------------------------------------------------

# Sign-off's power check leaves the layout, parasitics and activity that the
# breakdown reads, so the totals are sign-off's own
POWER_HOME := build/power

# POWER_RULES ARGS: revision, configuration, layout folder, revision before
define power_rules
$(POWER_HOME)/$(1)/cells.tsv: $(3)/final.def $(2) flow/power_groups.tcl
	@mkdir -p $$(@D)
	$(SIGNOFF) run $(2) -j 4 --only power --out build/signoff/power-$(1)
	POWER_RUN=build/signoff/power-$(1) GROUPS_OUT=$(POWER_HOME)/$(1) $(OPENROAD) -no_init -no_splash -threads 4 \
	  -exit flow/power_groups.tcl > $(POWER_HOME)/$(1)/groups.log 2>&1 || { tail -5 $(POWER_HOME)/$(1)/groups.log; exit 1; }

power-$(1): $(POWER_HOME)/$(1)/cells.tsv $(if $(4),$(POWER_HOME)/$(4)/cells.tsv)
	python3 flow/power_breakdown.py $(POWER_HOME)/$(1) --label $(1) $(if $(4),--before $(POWER_HOME)/$(4))

# Each group a size down at once, no limit kept: what a lever reaches at best
$(POWER_HOME)/$(1)/levers.txt: $(POWER_HOME)/$(1)/cells.tsv flow/power_levers.tcl
	POWER_RUN=build/signoff/power-$(1) $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/power_levers.tcl \
	  > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
	grep '^power lever' $$@.log > $$@

power-levers-$(1): $(POWER_HOME)/$(1)/levers.txt
	cat $$<
endef

$(eval $(call power_rules,a2,signoff/rcp_a2.toml,$(A2_OUT),))
$(eval $(call power_rules,b2,signoff/rcp_b2.toml,$(B2_OUT),))
$(eval $(call power_rules,a3,signoff/rcp_a3.toml,$(A3_OUT),a2))
$(eval $(call power_rules,b3,signoff/rcp_b3.toml,$(B3_OUT),b2))

.PHONY: power-a2 power-b2 power-a3 power-b3 power-levers-a2 power-levers-b2 power-levers-a3 power-levers-b3

# ----------------------------------------------------------------------------
# Timing views against the start's, arc by arc
# ----------------------------------------------------------------------------

# COMPARE_RULES ARGS: revision, revision before
define compare_rules
compare-views-$(1): $(VIEWS_FILES_$(1)) $(VIEWS_FILES_$(2)) flow/compare_views.py
	status=0; for corner in $(VIEWS_CORNERS); do \
	  python3 flow/compare_views.py $(VIEWS_HOME)/$(2)/rcp_$$$$corner.lib $(VIEWS_HOME)/$(1)/rcp_$$$$corner.lib \
	    --label "$(2) to $(1) $$$$corner" || status=1; \
	done; exit $$$$status
endef

$(eval $(call compare_rules,a3,a2))
$(eval $(call compare_rules,b3,b2))

# A model without one of its output arcs must fail
compare-views-bad:
	@mkdir -p $(BAD_DIR)
	awk '/timing\(\) \{/ && !cut {cut = 1; skip = 1} skip {if (/^      \}/) skip = 0; next} {print}' \
	  tests/cases/model_cut.lib > $(BAD_DIR)/one_arc_less.lib
	$(call EXPECT_FAIL,one_arc_less,python3 flow/compare_views.py tests/cases/model_cut.lib $(BAD_DIR)/one_arc_less.lib --label bad,^FAIL compare views bad: arc .* in one model only)

.PHONY: compare-views-a3 compare-views-b3 compare-views-bad

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on A3's and B3's final layouts
# ----------------------------------------------------------------------------

# As make drc-extra on revision A: drc alone, from a copy of the
# configuration that differs only in decks.extra_rules
define drc_extra_rules
drc-extra-$(1): eco-$(1)
	sed 's/^extra_rules = false$$$$/extra_rules = true/' signoff/rcp_$(1).toml > build/rcp_$(1)_extra.toml
	grep -q '^extra_rules = true$$$$' build/rcp_$(1)_extra.toml
	$(SIGNOFF) run build/rcp_$(1)_extra.toml -j 4 --only drc --out build/signoff/drc-extra-$(1)
endef

$(eval $(call drc_extra_rules,a3))
$(eval $(call drc_extra_rules,b3))

.PHONY: drc-extra-a3 drc-extra-b3

# ----------------------------------------------------------------------------
# Picture of A3 with its resized tree cells
# ----------------------------------------------------------------------------

.PHONY: picture-a3
picture-a3: doc/rcp_a3_power.png

doc/rcp_a3_power.png: $(A3_OUT)/final.def signoff/rcp_a3_except.toml flow/picture.py
	python3 flow/picture.py $(A3_OUT)/final.def $@ 1200 signoff/rcp_a3_except.toml

# ----------------------------------------------------------------------------
# The fourth attempt: A3's method with the trunk cells resized too
# ----------------------------------------------------------------------------

# Built under a revision name of its own, so that its stamps stay apart from
# A3's (record rev3-eco, section 2, run a3-try4)
A3T_OUT := build/rcp_a3t

$(eval $(call rev3_layout_rules,a3t,$(A3T_OUT),$(A2_OUT),8.333))
$(eval $(call revision_rules,a3t,$(A3T_OUT),8.333))
$(eval $(call glitch_rules,a3t,$(A3T_OUT)))

$(A3T_OUT)/stage_1/final.def $(A3T_OUT)/final.def: POWER_TRUNKS := 1

.PHONY: eco-a3-trunks
eco-a3-trunks: $(A3T_OUT)/final.def $(A3T_OUT)/final.gds $(A3T_OUT)/timing.txt
