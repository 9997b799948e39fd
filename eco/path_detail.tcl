# ----------------------------------------------------------------------------
# path_detail.tcl : worst paths of each failing group, with placement room
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {1P_512x64 1P_64x64 2P_512x16} {
  read_liberty $sram_dir/lib/RM_IHPSG13_${sram}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(DB_IN)
read_spef $::env(SPEF)
set ::clock_tree_built 1
source constraints/rcp_func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    set kind fill
  } elseif {[string match *tap* $name]} {
    set kind tap
  } elseif {[string match sg13g2_antenna* $name]} {
    set kind antenna
  } else {
    set kind logic
  }
  dict incr counts $kind
  dict incr counts "master $name"
}
foreach key [lsort [dict keys $counts]] {
  if {![string match "master *" $key]} {
    puts "count $key [dict get $counts $key]"
  }
}
foreach key [lsort [dict keys $counts]] {
  if {[string match "master sg13g2_fill*" $key] || [string match "master sg13g2_decap*" $key] \
        || [string match "master *tap*" $key] || [string match "master sg13g2_antenna*" $key]} {
    puts "count $key [dict get $counts $key]"
  }
}

# ----------------------------------------------------------------------------
# Row area and cell area in bins of 50 um, fill cells counted as free
# ----------------------------------------------------------------------------

set bin [expr {50 * $dbu}]
proc add_area {table box bin} {
  upvar $table area
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  for {set bx [expr {$x0 / $bin}]} {$bx <= ($x1 - 1) / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= ($y1 - 1) / $bin} {incr by} {
      set ox [expr {min($x1, ($bx + 1) * $bin) - max($x0, $bx * $bin)}]
      set oy [expr {min($y1, ($by + 1) * $bin) - max($y0, $by * $bin)}]
      set key $bx,$by
      if {![info exists area($key)]} {
        set area($key) 0.0
      }
      set area($key) [expr {$area($key) + double($ox) * $oy}]
    }
  }
}
foreach row [$block getRows] {
  add_area row_area [$row getBBox] $bin
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
    continue
  }
  add_area cell_area [$inst getBBox] $bin
}

# ----------------------------------------------------------------------------
# Worst path of each endpoint listed
# ----------------------------------------------------------------------------

set listed [open $::env(ENDPOINT_LIST) r]
while {[gets $listed line] >= 0} {
  lassign [split $line \t] group endpoint
  set endpoint [string map {[ \\[ ] \\]} $endpoint]
  if {![info exists group_bins($group)]} {
    set group_bins($group) {}
    puts "=== $group $endpoint"
    report_checks -to [get_pins $endpoint] -path_delay max -fields {slew cap fanout} -digits 3
  }
  set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max] 0]
  set keys $group_bins($group)
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set key [expr {$x / $bin}],[expr {$y / $bin}]
    if {$key ni $keys} {
      lappend keys $key
    }
  }
  set group_bins($group) $keys
}
close $listed

foreach group [lsort [array names group_bins]] {
  set keys $group_bins($group)
  set rows 0.0
  set cells 0.0
  foreach key $keys {
    if {[info exists row_area($key)]} {
      set rows [expr {$rows + $row_area($key)}]
    }
    if {[info exists cell_area($key)]} {
      set cells [expr {$cells + $cell_area($key)}]
    }
  }
  puts [format "room %s bins %d rows %.0f um2 cells %.0f um2 free %.0f um2 (%.1f%%)" $group [llength $keys] \
          [expr {$rows / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] \
          [expr {($rows - $cells) / $dbu / $dbu}] [expr {100.0 * ($rows - $cells) / max($rows, 1.0)}]]
}

# Whole core, for comparison
set rows 0.0
set cells 0.0
foreach key [array names row_area] {
  set rows [expr {$rows + $row_area($key)}]
}
foreach key [array names cell_area] {
  set cells [expr {$cells + $cell_area($key)}]
}
puts [format "room core rows %.0f um2 cells %.0f um2 free %.0f um2 (%.1f%%)" \
        [expr {$rows / $dbu / $dbu}] [expr {$cells / $dbu / $dbu}] \
        [expr {($rows - $cells) / $dbu / $dbu}] [expr {100.0 * ($rows - $cells) / $rows}]]
