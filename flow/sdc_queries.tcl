# ----------------------------------------------------------------------------
# sdc_queries.tcl : object queries of an SDC that match nothing
# ----------------------------------------------------------------------------
# sdc_queries::wrap before sourcing an SDC and sdc_queries::unwrap after it;
# sdc_queries::unmatched then lists each query that found nothing.

# Each pattern of a query is looked up again on its own, so that a list with
# one wrong name is still found. A query with -quiet may match nothing.
namespace eval sdc_queries {
  variable commands {get_ports get_pins get_cells get_nets get_clocks}
  variable unmatched {}
}

proc sdc_queries::checked {command args} {
  variable unmatched
  set options {}
  set patterns {}
  set quiet 0
  set of_objects 0
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    switch -- $word {
      -quiet      { set quiet 1 }
      -of_objects { set of_objects 1; lappend options $word [lindex $args [incr i]] }
      -filter - -hsc { lappend options $word [lindex $args [incr i]] }
      default {
        if {[string match -* $word]} {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
    }
  }
  set found [::sdc_queries::original_$command {*}$args]
  if {$quiet} {
    return $found
  }
  if {$of_objects || [llength $patterns] == 0} {
    if {[llength $found] == 0} {
      lappend unmatched "$command $args"
    }
  } else {
    foreach pattern $patterns {
      if {[llength [::sdc_queries::original_$command {*}$options -quiet $pattern]] == 0} {
        lappend unmatched "$command $pattern"
      }
    }
  }
  return $found
}

proc sdc_queries::wrap {} {
  variable commands
  variable unmatched {}
  foreach command $commands {
    rename ::$command ::sdc_queries::original_$command
    interp alias {} $command {} ::sdc_queries::checked $command
  }
}

proc sdc_queries::unwrap {} {
  variable commands
  foreach command $commands {
    interp alias {} $command {}
    rename ::sdc_queries::original_$command ::$command
  }
}
