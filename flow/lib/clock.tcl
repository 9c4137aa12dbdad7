# clock arrival helpers on a built tree, in ps

# mean arrival of a list of pins at one corner
proc mean_pin_arrival {pins clock corner} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $clock $corner]} {
      error "clock: no $clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + [dict get $times $clock $corner]}]
    incr count
  }
  if {!$count} {
    error "clock: no pins to measure"
  }
  return [expr {1e12 * $sum / $count}]
}

# mean arrival of the registers of a clock at one corner
proc mean_register_arrival {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "clock: $clock has no propagated arrival at $corner"
  }
  return [expr {1e12 * [dict get $means $corner]}]
}

# the schedule: {sinks clock corner offset reason} for each entry
proc read_skew_schedule {file} {
  set entries {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
      error "skew schedule: unreadable line: $line"
    }
    lappend entries $fields
  }
  close $handle
  return $entries
}

# the instance pins on a net whose instance/pin name matches a pattern
proc net_pins_matching {net pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[string match $pattern $name]} {
      lappend found $iterm
    }
  }
  return $found
}
