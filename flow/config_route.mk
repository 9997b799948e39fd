# ----------------------------------------------------------------------------
# config_route.mk : clock tree, routing and finishing settings of rcp
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the clock nets too, so leaves drive 8
# pins at most. The tree gets no rules of its own; the trunk gets one after.
# Trunk wires of 1.1 to 1.9 mm read 0.14 to 0.22 ns of slew at the slow
# corner once extracted, so no tree wire may run longer than 500 um. The
# root of each gated tree is a buf_8, since a buf_16's input alone slows the
# single-size clock gate's output to 0.17 ns.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none \
                  -distance_between_buffers 500 -root_buf sg13g2_buf_8

export PRE_CTS_TCL  = flow/cts_pre.tcl
export POST_CTS_TCL = flow/cts_post.tcl

# Port budgets follow the tree, so timing is repaired only once the SDC has
# been read again on the built tree, in POST_CTS_TCL
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = constraints/rcp_flow.sdc

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL       = flow/route_pre.tcl
export POST_GLOBAL_ROUTE_TCL      = flow/route_again.tcl
export GLOBAL_ROUTE_ARGS          = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export POST_DETAIL_ROUTE_TCL      = tools/route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Fill cells only: the decap cells break Metal1 spacing next to some cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export SKIP_REPORT_METRICS = 1
