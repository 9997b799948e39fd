# ----------------------------------------------------------------------------
# flow.mk : synthesis, floorplan and placement targets of rcp
# ----------------------------------------------------------------------------

include tools/tools.mk

DESIGN_JSON ?= design.json
OUT         ?= build/rcp
STAMPS      ?= build/flow/stamps
OPENROAD    ?= openroad

RTL_FILES = $(shell python3 flow/rtl_files.py $(DESIGN_JSON))

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage is redone on new content and not on new dates.
define content_stamp
$(STAMPS)/$(1).hash: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

FLOORPLAN_HOOKS = flow/config.mk flow/tracks.tcl flow/route_layers.tcl flow/scan_swap.tcl \
                  flow/macros.tcl flow/regions.tcl flow/pdn.tcl
PLACE_HOOKS     = flow/pins.tcl flow/global_place_post.tcl flow/regions_release.tcl flow/read_registers.tcl flow/place_repair.tcl

$(eval $(call content_stamp,synth,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl constraints/rcp_func.sdc,$(CORE_PERIOD_NS)))
$(eval $(call content_stamp,floorplan,$(OUT)/synth.v $(FLOORPLAN_HOOKS) constraints/rcp_func.sdc tools/tools.mk,))
$(eval $(call content_stamp,place,$(OUT)/floorplan.def $(PLACE_HOOKS) flow/config.mk,))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth
synth: $(OUT)/synth.v

$(OUT)/synth.v: $(STAMPS)/synth.hash
	@mkdir -p $(OUT)
	$(SYNTH_CMD) $(DESIGN_JSON) $(OUT) > $(OUT)/synth.log 2>&1 || { tail -20 $(OUT)/synth.log; exit 1; }
	python3 flow/unit_area.py $(OUT)/synth.v > $(OUT)/synth_units.txt

# ----------------------------------------------------------------------------
# Floorplan: outline, SRAMs, scan flops, grid
# ----------------------------------------------------------------------------

ORFS_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/rcp/base

.PHONY: floorplan
floorplan: $(OUT)/floorplan.def

$(OUT)/floorplan.def: $(STAMPS)/floorplan.hash
	$(FLOW_CMD) SYNTH_NETLIST_FILES=$(OUT)/synth.v do-yosys do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(OUT)/floorplan.odb
	DB_IN=$(OUT)/floorplan.odb DEF_OUT=$@ $(PNR_SCRIPT) flow/write_def.tcl

# ----------------------------------------------------------------------------
# Placement: pins, global and detailed placement
# ----------------------------------------------------------------------------

.PHONY: place
place: $(OUT)/placed.def

$(OUT)/placed.def: $(STAMPS)/place.hash
	$(FLOW_CMD) SYNTH_NETLIST_FILES=$(OUT)/synth.v do-place
	cp $(ORFS_RESULTS)/3_place.odb $(OUT)/placed.odb
	DB_IN=$(OUT)/placed.odb DEF_OUT=$@ $(PNR_SCRIPT) flow/write_def.tcl
	DB_IN=$(OUT)/placed.odb REPORT_OUT=$(OUT)/placed_timing_func.rpt $(PNR_SCRIPT) flow/report_timing.tcl > $(OUT)/placed_timing.log
	DB_IN=$(OUT)/placed.odb MODE_SDC=constraints/rcp_shift.sdc REPORT_OUT=$(OUT)/placed_timing_shift.rpt \
	  $(PNR_SCRIPT) flow/report_timing.tcl >> $(OUT)/placed_timing.log

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

.PHONY: check-floorplan early picture
check-floorplan: $(OUT)/placed.def
	CHECK_DEF=$(OUT)/placed.def CHECK_UNITS=$(OUT)/synth_units.txt $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

early: $(OUT)/placed.def
	signoff run signoff/rcp.toml --early $(OUT)/placed.def --out build/signoff/early

picture: doc/rcp_placed.png

doc/rcp_placed.png: $(OUT)/placed.def flow/picture.py
	python3 flow/picture.py $(OUT)/placed.def $@ 1200

# ----------------------------------------------------------------------------
# Equivalence of the synthesized netlist to the RTL
# ----------------------------------------------------------------------------

.PHONY: eqcheck
eqcheck: $(OUT)/synth.v
	$(call EQUIV_CMD,$(DESIGN_JSON),$(OUT))
