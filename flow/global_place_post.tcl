# ----------------------------------------------------------------------------
# global_place_post.tcl : after global placement
# ----------------------------------------------------------------------------

source flow/regions_release.tcl
source flow/port_cells.tcl
source flow/reset_tree.tcl
source flow/read_registers.tcl
