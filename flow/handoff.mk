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

# Capacitance scale of each corner, as sign-off takes the nominal rules
SPEF_SCALE_slow = 1.12
SPEF_SCALE_typ  = 1
SPEF_SCALE_fast = 0.88

# ----------------------------------------------------------------------------
# Views of one revision
# ----------------------------------------------------------------------------

# VIEWS ARGS: folder, revision, database folder, clk_core period in ns
define views_rules
VIEWS_FILES_$(1) = $(addprefix $(VIEWS_HOME)/$(1)/,rcp.gds rcp.v rcp.lef rcp_func.sdc rcp_shift.sdc \
                     $(foreach corner,$(VIEWS_CORNERS),rcp_$(corner).lib rcp_$(corner).spef))

$(VIEWS_HOME)/$(1)/rcp.gds: $(3)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_HOME)/$(1)/rcp.v: $(3)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS_HOME)/$(1)/rcp_func.sdc: constraints/rcp_func.sdc flow/resolve_sdc.py
	@mkdir -p $$(@D)
	python3 flow/resolve_sdc.py $$< $(2) --period $(4) > $$@.new && mv $$@.new $$@

$(VIEWS_HOME)/$(1)/rcp_shift.sdc: constraints/rcp_shift.sdc flow/resolve_sdc.py
	@mkdir -p $$(@D)
	python3 flow/resolve_sdc.py $$< $(2) > $$@.new && mv $$@.new $$@

$(VIEWS_HOME)/$(1)/work/model_func.sdc: constraints/rcp_func.sdc flow/resolve_sdc.py
	@mkdir -p $$(@D)
	python3 flow/resolve_sdc.py $$< $(2) --period $(4) --no-drivers > $$@.new && mv $$@.new $$@

# Abstract and typical parasitics from one session
$(VIEWS_HOME)/$(1)/rcp.lef $(VIEWS_HOME)/$(1)/rcp_typ.spef &: $(3)/final.odb flow/write_views.tcl \
    flow/wire_rc.tcl flow/abstract_lef.py
	@mkdir -p $(VIEWS_HOME)/$(1)/work
	DB_IN=$(3)/final.odb LEF_OUT=$(VIEWS_HOME)/$(1)/work/abstract.lef SPEF_OUT=$(VIEWS_HOME)/$(1)/rcp_typ.spef \
	  $$(VIEWS_RUN) flow/write_views.tcl > $(VIEWS_HOME)/$(1)/work/write_views.log 2>&1 \
	  || { tail -20 $(VIEWS_HOME)/$(1)/work/write_views.log; exit 1; }
	python3 flow/abstract_lef.py $(VIEWS_HOME)/$(1)/work/abstract.lef $(VIEWS_HOME)/$(1)/rcp.lef

$(VIEWS_HOME)/$(1)/rcp_slow.spef $(VIEWS_HOME)/$(1)/rcp_fast.spef: $(VIEWS_HOME)/$(1)/rcp_%.spef: $(VIEWS_HOME)/$(1)/rcp_typ.spef
	sed "s/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(SPEF_SCALE_$$*) PF/" $$< > $$@.new
	grep -q "^\*C_UNIT $$(SPEF_SCALE_$$*) PF$$$$" $$@.new && mv $$@.new $$@

# One corner loaded in each session
$(VIEWS_HOME)/$(1)/rcp_%.lib: $(VIEWS_HOME)/$(1)/rcp_%.spef $(VIEWS_HOME)/$(1)/work/model_func.sdc $(3)/final.odb \
    flow/views_corner.tcl flow/timing_model.tcl
	CORNER=$$* DB_IN=$(3)/final.odb SPEF_IN=$$< MODE_SDC=$(VIEWS_HOME)/$(1)/work/model_func.sdc \
	  VIEWS_PERIOD_NS=$(4) LIB_OUT=$$@ $$(VIEWS_RUN) flow/timing_model.tcl > $(VIEWS_HOME)/$(1)/work/model_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_HOME)/$(1)/work/model_$$*.log; exit 1; }
endef

$(eval $(call views_rules,a,A,$(VIEWS_A_DB),8.333))
$(eval $(call views_rules,b,B,$(VIEWS_B_DB),8.0))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: views views-b

views: $(VIEWS_FILES_a)
views-b: $(VIEWS_FILES_b)
