# ----------------------------------------------------------------------------
# cts_pre.tcl : SRAM clock pins off the tree before it is built
# ----------------------------------------------------------------------------

# The SRAM clock pins are to lead their slice registers, which a balanced
# tree would not allow, so they are taken off it here and joined again at an
# earlier level once the tree stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {A_CLK B_CLK}} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 551 "[llength $::sram_clock_pins] SRAM clock pins held off the tree"
