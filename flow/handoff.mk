# ----------------------------------------------------------------------------
# handoff.mk : hand-off views of rcp for chip integration
# ----------------------------------------------------------------------------

VIEWS_HOME    ?= build/views
VIEWS_A_DB    ?= $(OUT)
VIEWS_B_DB    ?= build/rcp_b
VIEWS_CORNERS  = slow typ fast

# Threads of each session, and the cores they are pinned to (a taskset list;
# none by default, so that the targets run on any machine)
VIEWS_THREADS ?= 4
VIEWS_CPUS    ?=
VIEWS_RUN      = $(if $(VIEWS_CPUS),taskset -c $(VIEWS_CPUS)) $(call PNR_SCRIPT_THREADS,$(VIEWS_THREADS))

# A plain STA session, which loads each SDC view with the delivered files
# alone (flow/check_sdc_view.tcl)
STA_SCRIPT ?= sta -no_init -no_splash -exit

# The clocks whose port budgets count from their registers' mean arrival
REF_CLOCKS = clk_core clk_rx clk_ring

# Capacitance scale of each corner, as sign-off takes the nominal rules
SPEF_SCALE_slow = 1.12
SPEF_SCALE_typ  = 1
SPEF_SCALE_fast = 0.88

# ----------------------------------------------------------------------------
# Ports held to the timing models
# ----------------------------------------------------------------------------

MODEL_INPUTS    = clk_rx:rx_data[*] clk_rx:rx_valid clk_rx:rx_sop clk_rx:rx_sof \
                  clk_ring:ring_in clk_core:rpt_ready
MODEL_OUTPUTS   = clk_core:rpt_data[*] clk_core:rpt_valid clk_core:irq_frame \
                  clk_rx:rx_ready clk_ring:ring_out
MODEL_CLOCKS    = clk_core clk_rx clk_ring
MODEL_TOLERANCE = 0.010
MODEL_PORTS     = $(foreach port,$(MODEL_INPUTS),--input '$(port)') \
                  $(foreach port,$(MODEL_OUTPUTS),--output '$(port)') \
                  $(addprefix --clock ,$(MODEL_CLOCKS)) --tolerance $(MODEL_TOLERANCE)

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------

# VIEWS ARGS: folder, revision, database folder, clk_core period in ns
define views_rules
VIEWS_FILES_$(1) = $(addprefix $(VIEWS_HOME)/$(1)/,rcp.gds rcp.v rcp.lef rcp_func.sdc rcp_shift.sdc \
                     $(foreach corner,$(VIEWS_CORNERS),rcp_$(corner).lib rcp_$(corner).spef))

$$(eval $$(call content_stamp,views_$(1)_gds,$(3)/final.gds,))
$$(eval $$(call content_stamp,views_$(1)_netlist,$(3)/final.v,))
$$(eval $$(call content_stamp,views_$(1)_database,$(3)/final.odb,))
$$(eval $$(call content_stamp,views_$(1)_sdc,constraints/rcp_func.sdc constraints/rcp_shift.sdc flow/resolve_sdc.py,$(4)))
$$(eval $$(call content_stamp,views_$(1)_refs,constraints/rcp_func.sdc constraints/rcp_shift.sdc flow/arrival_refs.tcl,$(4) $(REF_CLOCKS)))
$$(eval $$(call content_stamp,views_$(1)_layout,flow/write_views.tcl flow/wire_rc.tcl flow/abstract_lef.py,))
$$(eval $$(call content_stamp,views_$(1)_model,flow/views_corner.tcl flow/timing_model.tcl,))
$$(eval $$(call content_stamp,views_$(1)_ports,flow/views_corner.tcl flow/port_report.tcl,))

$(VIEWS_HOME)/$(1)/rcp.gds: $(STAMPS)/views_$(1)_gds.hash
	@mkdir -p $$(@D)
	cp $(3)/final.gds $$@

$(VIEWS_HOME)/$(1)/rcp.v: $(STAMPS)/views_$(1)_netlist.hash
	@mkdir -p $$(@D)
	cp $(3)/final.v $$@

# The register clock pin that each port budget counts from, in each mode,
# picked by the constraints' helper on the layout at the three corners
$(VIEWS_HOME)/$(1)/work/refs_%.txt: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_HOME)/$(1)/rcp_$(corner).spef) \
    $(STAMPS)/views_$(1)_database.hash $(STAMPS)/views_$(1)_refs.hash
	@mkdir -p $$(@D)
	$$(if $$(filter func,$$*),CORE_PERIOD_NS=$(4)) DB_IN=$(3)/final.odb SPEF_IN=$(VIEWS_HOME)/$(1)/rcp_CORNER.spef \
	  MODE_SDC=constraints/rcp_$$*.sdc REF_CLOCKS='$(REF_CLOCKS)' REFS_OUT=$$@ \
	  $$(VIEWS_RUN) flow/arrival_refs.tcl > $(VIEWS_HOME)/$(1)/work/refs_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_HOME)/$(1)/work/refs_$$*.log; exit 1; }

$(VIEWS_HOME)/$(1)/rcp_func.sdc: $(STAMPS)/views_$(1)_sdc.hash $(VIEWS_HOME)/$(1)/work/refs_func.txt
	@mkdir -p $$(@D)
	python3 flow/resolve_sdc.py constraints/rcp_func.sdc $(2) --refs $(VIEWS_HOME)/$(1)/work/refs_func.txt \
	  --period $(4) > $$@.new && mv $$@.new $$@

$(VIEWS_HOME)/$(1)/rcp_shift.sdc: $(STAMPS)/views_$(1)_sdc.hash $(VIEWS_HOME)/$(1)/work/refs_shift.txt
	@mkdir -p $$(@D)
	python3 flow/resolve_sdc.py constraints/rcp_shift.sdc $(2) --refs $(VIEWS_HOME)/$(1)/work/refs_shift.txt \
	  > $$@.new && mv $$@.new $$@

$(VIEWS_HOME)/$(1)/work/model_func.sdc: $(STAMPS)/views_$(1)_sdc.hash $(VIEWS_HOME)/$(1)/work/refs_func.txt
	@mkdir -p $$(@D)
	python3 flow/resolve_sdc.py constraints/rcp_func.sdc $(2) --refs $(VIEWS_HOME)/$(1)/work/refs_func.txt \
	  --period $(4) --no-drivers > $$@.new && mv $$@.new $$@

# Abstract and typical parasitics from one session
$(VIEWS_HOME)/$(1)/rcp.lef $(VIEWS_HOME)/$(1)/rcp_typ.spef &: $(STAMPS)/views_$(1)_database.hash \
    $(STAMPS)/views_$(1)_layout.hash
	@mkdir -p $(VIEWS_HOME)/$(1)/work
	DB_IN=$(3)/final.odb LEF_OUT=$(VIEWS_HOME)/$(1)/work/abstract.lef SPEF_OUT=$(VIEWS_HOME)/$(1)/rcp_typ.spef \
	  $$(VIEWS_RUN) flow/write_views.tcl > $(VIEWS_HOME)/$(1)/work/write_views.log 2>&1 \
	  || { tail -20 $(VIEWS_HOME)/$(1)/work/write_views.log; exit 1; }
	python3 flow/abstract_lef.py $(VIEWS_HOME)/$(1)/work/abstract.lef $(VIEWS_HOME)/$(1)/rcp.lef

$(VIEWS_HOME)/$(1)/rcp_slow.spef $(VIEWS_HOME)/$(1)/rcp_fast.spef: $(VIEWS_HOME)/$(1)/rcp_%.spef: $(VIEWS_HOME)/$(1)/rcp_typ.spef
	sed "s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(SPEF_SCALE_$$*) PF/" $$< > $$@.new
	grep -q "^\*C_UNIT $$(SPEF_SCALE_$$*) PF$$$$" $$@.new && mv $$@.new $$@

# One corner loaded in each session
$(VIEWS_HOME)/$(1)/rcp_%.lib: $(VIEWS_HOME)/$(1)/rcp_%.spef $(VIEWS_HOME)/$(1)/work/model_func.sdc \
    $(STAMPS)/views_$(1)_database.hash $(STAMPS)/views_$(1)_model.hash
	CORNER=$$* DB_IN=$(3)/final.odb SPEF_IN=$$< MODE_SDC=$(VIEWS_HOME)/$(1)/work/model_func.sdc \
	  VIEWS_PERIOD_NS=$(4) LIB_OUT=$$@ $$(VIEWS_RUN) flow/timing_model.tcl > $(VIEWS_HOME)/$(1)/work/model_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_HOME)/$(1)/work/model_$$*.log; exit 1; }

$(VIEWS_HOME)/$(1)/work/ports_%.rpt: $(VIEWS_HOME)/$(1)/rcp_%.spef $(VIEWS_HOME)/$(1)/work/model_func.sdc \
    $(STAMPS)/views_$(1)_database.hash $(STAMPS)/views_$(1)_ports.hash
	CORNER=$$* DB_IN=$(3)/final.odb SPEF_IN=$$< MODE_SDC=$(VIEWS_HOME)/$(1)/work/model_func.sdc \
	  VIEWS_PERIOD_NS=$(4) REPORT_OUT=$$@ $$(VIEWS_RUN) flow/port_report.tcl > $(VIEWS_HOME)/$(1)/work/ports_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_HOME)/$(1)/work/ports_$$*.log; exit 1; }

# Each SDC view loads in a plain STA session with the view's netlist and the
# kit's views alone, and each corner's model stands against the same
# corner's port paths
check-views-$(1): $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_HOME)/$(1)/rcp_$(corner).lib $(VIEWS_HOME)/$(1)/work/ports_$(corner).rpt) \
    $(VIEWS_HOME)/$(1)/rcp.v $(VIEWS_HOME)/$(1)/rcp_func.sdc $(VIEWS_HOME)/$(1)/rcp_shift.sdc \
    flow/check_model.py flow/check_sdc_view.tcl flow/sdc_queries.tcl
	status=0; for mode in func shift; do \
	  VIEW_SDC=$(VIEWS_HOME)/$(1)/rcp_$$$$mode.sdc VIEW_NETLIST=$(VIEWS_HOME)/$(1)/rcp.v \
	    $$(STA_SCRIPT) flow/check_sdc_view.tcl > $(VIEWS_HOME)/$(1)/work/load_$$$$mode.log 2>&1; \
	  load=$$$$?; grep '^PASS\|^FAIL' $(VIEWS_HOME)/$(1)/work/load_$$$$mode.log \
	    || echo "FAIL $(VIEWS_HOME)/$(1)/rcp_$$$$mode.sdc: no verdict in $(VIEWS_HOME)/$(1)/work/load_$$$$mode.log"; \
	  [ $$$$load = 0 ] || status=1; \
	done; \
	for corner in $(VIEWS_CORNERS); do \
	  echo "$(2) $$$$corner:"; \
	  python3 flow/check_model.py $(VIEWS_HOME)/$(1)/rcp_$$$$corner.lib $(VIEWS_HOME)/$(1)/work/ports_$$$$corner.rpt \
	    $(VIEWS_HOME)/$(1)/work/model_func.sdc $$(MODEL_PORTS) || status=1; \
	done; exit $$$$status
endef

$(eval $(call views_rules,a,A,$(VIEWS_A_DB),8.333))
$(eval $(call views_rules,b,B,$(VIEWS_B_DB),8.0))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

# Release 1.3 hands off revisions A2 and B2 (eco/rev2.mk), the
# lowest-power revisions that sign off; the views of A3 and B3 (eco/rev3.mk),
# which miss their power goal, of release 1.1's A1 and B1 (eco/rev1.mk) and
# of release 1.0's A and B stay buildable by targets of their own
.PHONY: views views-a views-b check-views check-views-a check-views-b check-views-bad

views: views-a2 views-b2
views-a: $(VIEWS_FILES_a)
views-b: $(VIEWS_FILES_b)
check-views: check-views-a2 check-views-b2

# ----------------------------------------------------------------------------
# The checks on bad input
# ----------------------------------------------------------------------------

CUT_PORTS = --input clk_rx:rx_valid --output clk_core:rpt_valid --clock clk_core
CUT_CHECK = python3 flow/check_model.py $(1) $(2) constraints/rcp_func.sdc $(CUT_PORTS)
BAD_DIR   = $(VIEWS_HOME)/bad

# EXPECT_FAIL ARGS: case name, command, text that its output must hold
define EXPECT_FAIL
	$(2) > $(BAD_DIR)/$(1).txt 2>&1; status=$$?; cat $(BAD_DIR)/$(1).txt; \
	  if [ $$status = 1 ] && grep -q '$(3)' $(BAD_DIR)/$(1).txt; then echo "$(1): failed as expected"; \
	  else echo "FAIL $(1): exit status $$status, or no '$(3)'"; exit 1; fi
endef

# A view of one register that names its reference pin loads, and one that
# sources the constraints' helper fails. The cut model of one corner passes. A copy that holds the slow corner's
# early clock-to-output of rpt_valid fails, and so do an arc of the wrong
# type, an unreadable line and a missing model. An abstract with a pin on
# the east edge fails too.
check-views-bad:
	@mkdir -p $(BAD_DIR)
	VIEW_SDC=tests/cases/view_good.sdc VIEW_NETLIST=tests/cases/view_tiny.v $(STA_SCRIPT) flow/check_sdc_view.tcl \
	  > $(BAD_DIR)/view_good.txt 2>&1 || { cat $(BAD_DIR)/view_good.txt; exit 1; }
	grep '^PASS' $(BAD_DIR)/view_good.txt
	$(call EXPECT_FAIL,view_sources,VIEW_SDC=tests/cases/view_sources.sdc VIEW_NETLIST=tests/cases/view_tiny.v \
	  $(STA_SCRIPT) flow/check_sdc_view.tcl,^FAIL tests/cases/view_sources.sdc: stops at an error: sources /opt/signoff/sdc.tcl)
	$(call CUT_CHECK,tests/cases/model_cut.lib,tests/cases/ports_cut.rpt)
	$(call EXPECT_FAIL,slow_copy,$(call CUT_CHECK,tests/cases/model_bad.lib,tests/cases/ports_cut.rpt),^FAIL early clock-to-output rpt_valid rise)
	sed 's/timing_type : setup_rising/timing_type : setup_falling/' tests/cases/model_cut.lib > $(BAD_DIR)/no_setup.lib
	$(call EXPECT_FAIL,no_setup,$(call CUT_CHECK,$(BAD_DIR)/no_setup.lib,tests/cases/ports_cut.rpt),^FAIL setup rx_valid rise to clk_rx: 0 setup_rising arcs)
	sed '100s/^/@@ /' tests/cases/model_cut.lib > $(BAD_DIR)/unreadable.lib
	$(call EXPECT_FAIL,unreadable,$(call CUT_CHECK,$(BAD_DIR)/unreadable.lib,tests/cases/ports_cut.rpt),unreadable.lib:100: cannot read)
	$(call EXPECT_FAIL,missing,$(call CUT_CHECK,$(BAD_DIR)/missing.lib,tests/cases/ports_cut.rpt),^FAIL $(BAD_DIR)/missing.lib: No such file)
	$(call EXPECT_FAIL,east_pin,python3 flow/abstract_lef.py tests/cases/abstract_east_pin.lef $(BAD_DIR)/east_pin.lef,pin rx_ready: shape .* off the north and south edges)
