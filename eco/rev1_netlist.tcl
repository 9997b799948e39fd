# ----------------------------------------------------------------------------
# rev1_netlist.tcl : functional patch on revision A's synthesized netlist
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef $kit/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_verilog $::env(NETLIST_IN)
link_design rcp
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edits of the patch
# ----------------------------------------------------------------------------

# The same edits as on the routed layouts, with no places: a pin joins the
# candidate net with the fewest loads, and a tied pin a tie cell with fewer
# than the library's fan-out limit of 8 pins
set new_cells {}
set requests {}

proc eco_cell {name master} {
  global block new_cells
  odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
  lappend new_cells $name
}

proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_free_net {name} {
  global block
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
}

proc eco_connect {inst pin net} {
  global block
  [[$block findInst $inst] findITerm $pin] connect [$block findNet $net]
}

proc eco_disconnect {inst pin} {
  global block
  [[$block findInst $inst] findITerm $pin] disconnect
}

proc eco_connect_near {inst pin candidates} {
  global requests
  lappend requests [list $inst $pin $candidates]
}

proc drives_nothing {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^sg13g2_(a2|o2|and|or|nand|nor|xor|xnor|inv|buf|mux|dlygate|tie)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return 0
      }
    }
  }
  return 1
}

set idle_before [dict create]
foreach inst [$block getInsts] {
  if {[drives_nothing $inst]} {
    dict set idle_before [$inst getName] 1
  }
}

source $::env(EDITS)

# ----------------------------------------------------------------------------
# Connections to existing nets
# ----------------------------------------------------------------------------

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - ([$net getFirstOutput] ne "NULL")}]
}

set tie_nets {tiehi {} tielo {}}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_(tiehi|tielo)$} [[$inst getMaster] getName] -> kind]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict lappend tie_nets $kind [$iterm getNet]
      }
    }
  }
}

set ties_added 0
foreach request $requests {
  lassign $request inst_name pin candidates
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set tie [expr {[lindex $candidates 0] in {tiehi tielo}}]
  if {$tie} {
    set nets [dict get $tie_nets [lindex $candidates 0]]
  } else {
    set nets [lmap name $candidates {$block findNet $name}]
  }
  set best ""
  foreach net $nets {
    if {$net eq "NULL" || ($tie && [load_count $net] >= 8)} {
      continue
    }
    if {$best eq "" || [load_count $net] < [load_count $best]} {
      set best $net
    }
  }
  if {$tie && $best eq ""} {
    set kind [lindex $candidates 0]
    incr ties_added
    set tie_inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_$kind] eco1_tie_$ties_added]
    lappend new_cells eco1_tie_$ties_added
    set best [odb::dbNet_create $block eco1_tie_net_$ties_added]
    [$tie_inst findITerm [expr {$kind eq "tiehi" ? "L_HI" : "L_LO"}]] connect $best
    dict lappend tie_nets $kind $best
  }
  if {$best eq ""} {
    error "rev1: no net for $inst_name/$pin among $candidates"
  }
  $iterm connect $best
}

# ----------------------------------------------------------------------------
# Gates that drive nothing any more
# ----------------------------------------------------------------------------

set swept 0
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {[dict exists $idle_before [$inst getName]] || ![drives_nothing $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $iterm disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
    incr swept
    set sweeping 1
  }
}
puts "rev1: [llength $new_cells] cells added, $ties_added of them tie cells, $swept gates swept"
write_verilog $::env(VERILOG_OUT)
