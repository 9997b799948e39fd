# ----------------------------------------------------------------------------
# scan_swap.tcl : flip-flops to scan flip-flops, before the grid
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan twin of each flip-flop, with the same pins plus SCD and SCE
set scan_twin {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 501 "no net scan_en to drive the scan enables"
}

# Until the chains are stitched after global placement, each flop shifts its
# own output back in, so no scan input is left open. The scan twin has more
# pins, so it is made anew under the same name and takes over every net.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} {
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name

  [$twin findITerm SCE] connect $scan_enable

  set output [$twin findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}__scan_q"]
    $output connect $net
  }
  [$twin findITerm SCD] connect $net
  incr swapped
}

utl::info FLW 502 "swapped $swapped flip-flops for scan flip-flops"
