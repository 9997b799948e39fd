# ----------------------------------------------------------------------------
# pdn.tcl : power grid of rcp
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Cell grid: Metal1 rails under TopMetal1 straps over the whole height
# ----------------------------------------------------------------------------

# The TopMetal1 straps are the block's supply pins; TopMetal2 is the chip's.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# Pairs spread evenly, since each strap's via stacks close Metal2 to Metal5
# under it in every row.
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 \
  -spacing 35.6 -extend_to_boundary

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid: Metal5 stripes across the SRAMs' Metal4 supply pins
# ----------------------------------------------------------------------------

# VDD! covers the lower 39 to 47 um of each SRAM and VDDARRAY! the rest, down
# to 19 um on the detection list, so a stripe pair every 15 um reaches both.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $sram_masters} {
    lappend sram_masters $master
  }
}

define_pdn_grid -name sram_grid -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0} \
  -grid_over_boundary -voltage_domains CORE

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 15.0 -offset 3.0 -spacing 5.5

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
