# ----------------------------------------------------------------------------
# flow.mk : synthesis, layout and layout check targets of rcp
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
PLACE_HOOKS     = flow/pins.tcl flow/global_place_post.tcl flow/port_cells.tcl flow/reset_tree.tcl flow/regions_release.tcl flow/read_registers.tcl flow/place_repair.tcl constraints/rcp_flow.sdc
CTS_HOOKS       = flow/config_route.mk flow/cts_pre.tcl flow/cts_post.tcl constraints/rcp_flow.sdc constraints/rcp_func.sdc
GLOBAL_HOOKS    = flow/config_route.mk flow/route_pre.tcl tools/trunk_layers.tcl flow/route_layers.tcl flow/route_again.tcl \
                  flow/wire_rc.tcl constraints/rcp_flow.sdc constraints/rcp_func.sdc
DETAIL_HOOKS    = flow/config_route.mk tools/route_post.tcl flow/wire_rc.tcl flow/eco.tcl \
                  constraints/rcp_flow.sdc constraints/rcp_func.sdc

$(eval $(call content_stamp,synth,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl constraints/rcp_func.sdc,$(CORE_PERIOD_NS)))
$(eval $(call content_stamp,floorplan,$(OUT)/synth.v $(FLOORPLAN_HOOKS) constraints/rcp_func.sdc tools/tools.mk,))
$(eval $(call content_stamp,place,$(OUT)/floorplan.def $(PLACE_HOOKS) flow/config.mk,))
$(eval $(call content_stamp,scan,$(OUT)/placed.def flow/scan_stitch.tcl,))
$(eval $(call content_stamp,cts,$(OUT)/scanned.def $(CTS_HOOKS),))
$(eval $(call content_stamp,global_route,$(OUT)/cts.def $(GLOBAL_HOOKS),))
$(eval $(call content_stamp,route,$(OUT)/global_route.log $(DETAIL_HOOKS),))
$(eval $(call content_stamp,final,$(OUT)/routed.def flow/config_route.mk flow/gds_pins.py \
  flow/report_stage.tcl flow/wire_rc.tcl,))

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
	$(FLOW_CMD) -j1 SYNTH_NETLIST_FILES=$(OUT)/synth.v do-yosys do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(OUT)/floorplan.odb
	DB_IN=$(OUT)/floorplan.odb DEF_OUT=$@ $(PNR_SCRIPT) flow/write_def.tcl

# ----------------------------------------------------------------------------
# Placement: pins, global and detailed placement
# ----------------------------------------------------------------------------

.PHONY: place
place: $(OUT)/placed.def

$(OUT)/placed.def: $(STAMPS)/place.hash
	$(FLOW_CMD) -j1 SYNTH_NETLIST_FILES=$(OUT)/synth.v do-place
	cp $(ORFS_RESULTS)/3_place.odb $(OUT)/placed.odb
	cp $(ORFS_RESULTS)/3_place.sdc $(OUT)/placed.sdc
	DB_IN=$(OUT)/placed.odb DEF_OUT=$@ $(PNR_SCRIPT) flow/write_def.tcl
	DB_IN=$(OUT)/placed.odb REPORT_OUT=$(OUT)/placed_timing_func.rpt $(PNR_SCRIPT) flow/report_timing.tcl > $(OUT)/placed_timing.log
	DB_IN=$(OUT)/placed.odb MODE_SDC=constraints/rcp_shift.sdc REPORT_OUT=$(OUT)/placed_timing_shift.rpt \
	  $(PNR_SCRIPT) flow/report_timing.tcl >> $(OUT)/placed_timing.log

# ----------------------------------------------------------------------------
# Scan: eight chains stitched by location on the placed design
# ----------------------------------------------------------------------------

.PHONY: scan
scan: $(OUT)/scanned.def

$(OUT)/scanned.def: $(STAMPS)/scan.hash
	DB_IN=$(OUT)/placed.odb DB_OUT=$(OUT)/scanned.odb DEF_OUT=$@ CHAINS_OUT=$(OUT)/scan_chains.txt \
	  $(PNR_SCRIPT) flow/scan_stitch.tcl > $(OUT)/scan.log 2>&1 || { tail -20 $(OUT)/scan.log; exit 1; }
	grep 'FLW-054' $(OUT)/scan.log

$(OUT)/scan_chains.txt $(OUT)/scanned.odb: $(OUT)/scanned.def

# ----------------------------------------------------------------------------
# Clock tree and repair on the built tree, at both corners
# ----------------------------------------------------------------------------

.PHONY: cts
cts: $(OUT)/cts.def

$(OUT)/cts.def: $(STAMPS)/cts.hash
	@mkdir -p $(ORFS_RESULTS)
	cp $(OUT)/scanned.odb $(ORFS_RESULTS)/3_place.odb
	cp $(OUT)/placed.sdc $(ORFS_RESULTS)/3_place.sdc
	$(FLOW_CMD) -j1 SYNTH_NETLIST_FILES=$(OUT)/synth.v do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $(OUT)/cts.odb
	cp $(ORFS_RESULTS)/4_cts.sdc $(OUT)/cts.sdc
	DB_IN=$(OUT)/cts.odb DEF_OUT=$@ $(PNR_SCRIPT) flow/write_def.tcl
	DB_IN=$(OUT)/cts.odb VERILOG_OUT=$(OUT)/cts.v $(PNR_SCRIPT) flow/write_netlist.tcl
	DB_IN=$(OUT)/cts.odb $(PNR_SCRIPT) flow/hold_cells.tcl | grep -v '^read\|^generated' > $(OUT)/cts_hold_cells.txt
	for corner in slow fast; do \
	  DB_IN=$(OUT)/cts.odb CORNER=$$corner PARASITICS=placement \
	    REPORT_OUT=$(OUT)/cts_timing_$$corner.rpt $(PNR_SCRIPT) flow/report_stage.tcl > /dev/null || exit 1; \
	done

# ----------------------------------------------------------------------------
# Global routing and its gate
# ----------------------------------------------------------------------------

# The gate passes a miss that signoff/pending lists, so CI runs the flow as
# far as it goes; detailed routing still refuses any overflow.
GLOBAL_ROUTE_LOG = $(FLOW_WORK)/logs/ihp-sg13g2/rcp/base/5_1_grt.log

.PHONY: global-route
global-route: $(OUT)/global_route_check.txt

$(OUT)/global_route.log: $(STAMPS)/global_route.hash
	$(FLOW_CMD) -j1 SYNTH_NETLIST_FILES=$(OUT)/synth.v do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $(OUT)/global_routed.odb
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(OUT)/global_routed.sdc
	DB_IN=$(OUT)/global_routed.odb CORNER=slow PARASITICS=global REPORT_OUT=$(OUT)/global_route_timing_slow.rpt \
	  $(PNR_SCRIPT) flow/report_stage.tcl > /dev/null
	cp $(GLOBAL_ROUTE_LOG) $@

$(OUT)/global_route_check.txt: $(OUT)/global_route.log flow/check_route.py signoff/pending
	python3 flow/check_route.py $(OUT)/global_route.log $(OUT)/global_route_timing_slow.rpt > $@.new; \
	  status=$$?; cat $@.new; [ $$status = 0 ] && mv $@.new $@

# ----------------------------------------------------------------------------
# Detailed routing, only without overflow
# ----------------------------------------------------------------------------

# Detailed routing ends with a repair of the routed layout at sign-off's
# corner parasitics, in rounds of repair and routing
FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS *= *//p' flow/config_route.mk)

.PHONY: route
route: $(OUT)/routed.def

$(OUT)/routed.def: $(STAMPS)/route.hash $(OUT)/global_route_check.txt
	python3 flow/check_route.py --detailed $(OUT)/global_route.log $(OUT)/global_route_timing_slow.rpt
	cp $(OUT)/global_routed.odb $(ORFS_RESULTS)/5_1_grt.odb
	cp $(OUT)/global_routed.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(FLOW_CMD) -j1 SYNTH_NETLIST_FILES=$(OUT)/synth.v do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	FILL_CELLS="$(FILL_CELLS)" DB_IN=$(ORFS_RESULTS)/5_route.odb DB_OUT=$(OUT)/routed.odb \
	  $(PNR_SCRIPT) flow/eco.tcl > $(OUT)/eco.log 2>&1 || { tail -20 $(OUT)/eco.log; exit 1; }
	grep '^round' $(OUT)/eco.log
	cp $(OUT)/routed.odb $(ORFS_RESULTS)/5_route.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(OUT)/routed.sdc
	DB_IN=$(OUT)/routed.odb DEF_OUT=$@ $(PNR_SCRIPT) flow/write_def.tcl

# ----------------------------------------------------------------------------
# Final: reports and GDS, pin shapes on the drawing datatype
# ----------------------------------------------------------------------------

.PHONY: final gds
final: $(OUT)/final.def
gds: $(OUT)/final.gds

$(OUT)/final.def: $(STAMPS)/final.hash
	$(FLOW_CMD) -j1 SYNTH_NETLIST_FILES=$(OUT)/synth.v do-finish
	cp $(ORFS_RESULTS)/6_final.odb $(OUT)/final.odb
	cp $(ORFS_RESULTS)/6_final.def $@
	cp $(ORFS_RESULTS)/6_final.v $(OUT)/final.v
	cp $(ORFS_RESULTS)/6_final.sdc $(OUT)/final.sdc
	for corner in slow fast; do \
	  DB_IN=$(OUT)/final.odb CORNER=$$corner PARASITICS=extracted \
	    REPORT_OUT=$(OUT)/final_timing_$$corner.rpt $(PNR_SCRIPT) flow/report_stage.tcl > /dev/null || exit 1; \
	done

$(OUT)/final.gds: $(OUT)/final.def
	$(FLOW_CMD) -j1 SYNTH_NETLIST_FILES=$(OUT)/synth.v do-gds
	$(PYTHON_EXE) flow/gds_pins.py $(ORFS_RESULTS)/6_final.gds $@ $$(grep -c "^ *- [a-z_]*\(\[[0-9]*\]\)\? + NET" $(OUT)/final.def)

# ----------------------------------------------------------------------------
# Gate of the final layout
# ----------------------------------------------------------------------------

# As at global routing, a miss that signoff/pending lists passes. A check
# that cannot run fails, and so does the script's own exit status.
.PHONY: check-final
check-final: $(OUT)/final.def
	DB_IN=$(OUT)/final.odb DRC_OUT=$(OUT)/final_drc.rpt $(PNR_SCRIPT) flow/check_final.tcl > $(OUT)/final_check.log 2>&1; \
	  status=$$?; \
	  python3 flow/check_final.py $(OUT)/final_check.log \
	    slow=$(OUT)/final_timing_slow.rpt fast=$(OUT)/final_timing_fast.rpt || exit 1; \
	  [ $$status = 0 ] || { echo "FAIL: flow/check_final.tcl exited with $$status ($(OUT)/final_check.log)"; exit 1; }

# The gate on a bad input: func constraints without irq_frame's output delay
# leave one unconstrained endpoint beside the eight that signoff/pending
# lists, and the gate must fail on it
BAD_FINAL = $(OUT)/bad_final

.PHONY: check-final-fails
check-final-fails: $(OUT)/final.def
	@mkdir -p $(BAD_FINAL)
	sed 's/ rpt_valid irq_frame}/ rpt_valid}/' constraints/rcp_func.sdc > $(BAD_FINAL)/func_no_irq.sdc
	! cmp -s constraints/rcp_func.sdc $(BAD_FINAL)/func_no_irq.sdc
	MODE_SDCS="func $(BAD_FINAL)/func_no_irq.sdc shift constraints/rcp_shift.sdc" DB_IN=$(OUT)/final.odb \
	  DRC_OUT=$(BAD_FINAL)/final_drc.rpt $(PNR_SCRIPT) flow/check_final.tcl > $(BAD_FINAL)/final_check.log 2>&1
	python3 flow/check_final.py $(BAD_FINAL)/final_check.log \
	  slow=$(OUT)/final_timing_slow.rpt fast=$(OUT)/final_timing_fast.rpt > $(BAD_FINAL)/gate.txt; \
	  status=$$?; cat $(BAD_FINAL)/gate.txt; \
	  if [ $$status = 1 ] && grep -q '^FAIL final_unconstrained_func: 9 .*beyond its row in signoff/pending: 1 (irq_frame); listed but not found: 0' \
	    $(BAD_FINAL)/gate.txt; then echo "check-final-fails: failed as expected"; \
	  else echo "FAIL check-final-fails: exit status $$status, or no miss of irq_frame alone"; exit 1; fi

# ----------------------------------------------------------------------------
# Clock tree figures and scan shift on the final layout
# ----------------------------------------------------------------------------

# Both run on the final layout unless another stage is named
CLOCK_DB        ?= $(OUT)/final.odb
CLOCK_PARASITICS ?= extracted
SCAN_NETLIST    ?= $(OUT)/final.v
SCAN_CHAINS     ?= $(OUT)/scan_chains.txt

.PHONY: clock-report scan-sim
# Both corners and both modes run to the end; the target fails after them if
# any missed, and each miss names its corner, mode and pin
clock-report: $(CLOCK_DB)
	set -o pipefail; status=0; for corner in slow fast; do for mode in func shift; do \
	  DB_IN=$(CLOCK_DB) CORNER=$$corner MODE=$$mode PARASITICS=$(CLOCK_PARASITICS) \
	    $(PNR_SCRIPT) flow/clock_report.tcl | grep -E '^(PASS|FAIL|slow|fast|clock report)' || status=1; \
	done; done; \
	[ $$status = 0 ] || echo "FAIL clock report: a limit missed at a corner or mode (lines above)"; \
	exit $$status

scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) tests/scan_shift_tb.sv
	@mkdir -p $(SIM_DIR)
	python3 flow/scan_plusargs.py $(SCAN_CHAINS) > $(SIM_DIR)/scan_chains.args
	$(call SCAN_SIM_RUN,$(SCAN_NETLIST),$(SIM_DIR)/scan_shift.log,$$(cat $(SIM_DIR)/scan_chains.args))

$(OUT)/final.odb $(OUT)/final.v: $(OUT)/final.def

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

.PHONY: check-floorplan early picture
check-floorplan: $(OUT)/placed.def
	CHECK_DEF=$(OUT)/placed.def CHECK_UNITS=$(OUT)/synth_units.txt $(PNR_SCRIPT) flow/check_floorplan.tcl

# The scanned design, since the constraints bound the chains' lockup paths
early: $(OUT)/scanned.def
	signoff run signoff/rcp.toml --early $(OUT)/scanned.def --out build/signoff/early

picture: doc/rcp_final.png

doc/rcp_final.png: $(OUT)/final.def flow/picture.py
	python3 flow/picture.py $(OUT)/final.def $@ 1200

# ----------------------------------------------------------------------------
# Equivalence of the last netlist to the RTL
# ----------------------------------------------------------------------------

# The final netlist holds the scan chains, the clock tree and every repair
# buffer, compared with scan_en and test_mode at 0.
EQUIV_NETLIST ?= $(OUT)/final.v

$(OUT)/placed.v: $(OUT)/placed.def
	DB_IN=$(OUT)/placed.odb VERILOG_OUT=$@ $(PNR_SCRIPT) flow/write_netlist.tcl

$(OUT)/global_routed.v: $(OUT)/global_route.log
	DB_IN=$(OUT)/global_routed.odb VERILOG_OUT=$@ $(PNR_SCRIPT) flow/write_netlist.tcl

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST)
	$(call EQUIV_CMD,$(DESIGN_JSON),$(OUT),$(EQUIV_NETLIST))
