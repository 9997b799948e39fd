# ----------------------------------------------------------------------------
# config.mk : flow settings of rcp on ihp-sg13g2
# ----------------------------------------------------------------------------

export DESIGN_NAME     = rcp
export DESIGN_NICKNAME = rcp
export PLATFORM        = ihp-sg13g2

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Netlist, constraints and views
# ----------------------------------------------------------------------------

export SYNTH_NETLIST_FILES ?= build/rcp/synth.v
export SDC_FILE             = constraints/rcp_func.sdc

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
export ADDITIONAL_GDS  = $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                         $(SRAM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
                         $(SRAM_DIR)/gds/RM_IHPSG13_2P_512x16_c2_bm_bist.gds

# Both corners are repaired, each with the SRAMs' own view
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
                        $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline: core = (cell area before scan + 2.629 mm2 of SRAM) / 0.58, with
# a core margin of about 10 um, on a die of at most 7.0 mm2 at 5:1. The first
# full synthesis gave 1.977 mm2 of cells, for a core of 7.94 mm2, so the die
# stays at the cap: 5916.00 x 1183.20 um. Its core of 5895.84 x 1160.46 um
# (12,283 sites by 307 rows) starts at 67.3% utilization.
export DIE_AREA  = 0 0 5916.00 1183.20
export CORE_AREA = 10.08 11.34 5905.92 1171.80

export MAKE_TRACKS         = flow/tracks.tcl
export FASTROUTE_TCL       = flow/route_layers.tcl
export POST_FLOORPLAN_TCL  = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/regions.tcl
export PDN_TCL             = flow/pdn.tcl
export POST_GLOBAL_PLACE_TCL = flow/global_place_post.tcl
export POST_RESIZE_TCL       = flow/place_repair.tcl

# Halo of the SRAMs: placement keeps out of it, and the rows are cut there
export MACRO_PLACE_HALO    = 12 12
export MACRO_BLOCKAGE_HALO = 12

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export IO_PLACER_V          = Metal2 Metal4
export IO_PLACER_H          = Metal3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY     = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# SRAM inputs need about 1 ns of hold at the slow corner
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.0

# ----------------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------------

include flow/config_route.mk
