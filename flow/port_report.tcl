# ----------------------------------------------------------------------------
# port_report.tcl : worst port paths and clock latency at one corner
# ----------------------------------------------------------------------------

source flow/views_corner.tcl

set report [open $::env(REPORT_OUT) w]
puts $report "corner $corner"

# ----------------------------------------------------------------------------
# Worst path of each port and edge
# ----------------------------------------------------------------------------

foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name in {clk_core clk_rx clk_ring}} {
    continue
  }
  foreach edge {rise fall} {
    foreach delay {max min} {
      with_output_to_variable text [list report_checks -path_delay $delay -${edge}_from $port -format full -digits 4]
      puts $report "port $name $edge $delay\n$text"
    }
  }
}
foreach port [get_ports -filter "direction == output"] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    foreach delay {max min} {
      with_output_to_variable text [list report_checks -path_delay $delay -${edge}_to $port -format full -digits 4]
      puts $report "port $name $edge $delay\n$text"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock latency
# ----------------------------------------------------------------------------

with_output_to_variable text [list report_clock_latency -digits 4]
puts $report "latency\n$text"
close $report
