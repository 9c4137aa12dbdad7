# usage: tclsh scripts/scan_data_hold.tcl FILE    (one Liberty next_state a line)
# Sourced by flat_timing.tcl, it drops the hold check on the D pin of every
# scan flop whose SE pin is held high in shift.

# next state with SE high, for every D and SI
# The expression is Liberty's (!, *, +, ^ on pin names). It passes when the
# state it gives never depends on D, so D is not sampled while SE is high.
proc next_state_ignores_data {expression} {
  if {![regexp {^[A-Za-z0-9_ !*+^()]+$} $expression]} {
    return 0
  }
  set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $expression]]
  foreach name $names {
    if {$name ni {D SE SI}} {
      return 0
    }
  }
  if {"D" ni $names || "SE" ni $names} {
    return 0
  }
  set text [string map {* && + ||} $expression]
  foreach name $names {
    regsub -all "\\m$name\\M" $text "\$v($name)" text
  }
  foreach si {0 1} {
    set states {}
    foreach d {0 1} {
      array unset v
      foreach name $names {
        set v($name) 0
      }
      set v(SE) 1
      set v(SI) $si
      set v(D) $d
      if {[catch {expr $text} state]} {
        return 0
      }
      lappend states [expr {!!$state}]
    }
    if {[lindex $states 0] != [lindex $states 1]} {
      return 0
    }
  }
  return 1
}

# next_state of a cell in a Liberty file, or nothing
proc liberty_next_state {file cell} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    return ""
  }
  set end [string first "cell (" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  if {![regexp {next_state\s*:\s*"([^"]*)"} [string range $text $start $end] -> expression]} {
    return ""
  }
  return $expression
}

# D pins of the scan flops whose SE is held high, after the proof on each cell
proc scan_data_pins {libraries} {
  set pins {}
  set proven {}
  set untimed 0
  foreach cell [get_cells -hierarchical *] {
    set master [get_property $cell ref_name]
    if {![string match SDF* $master]} {
      continue
    }
    set name [get_full_name $cell]
    if {[sta::pin_sim_logic_value [get_pins $name/SE]] ne "1"} {
      incr untimed
      continue
    }
    if {![dict exists $proven $master]} {
      set expression ""
      foreach library $libraries {
        set expression [liberty_next_state $library $master]
        if {$expression ne ""} {
          break
        }
      }
      if {$expression eq ""} {
        fail "scan data hold: no next_state for $master in the libraries"
      }
      if {![next_state_ignores_data $expression]} {
        fail "scan data hold: $master's next state \"$expression\" depends on D with SE high"
      }
      dict set proven $master $expression
    }
    lappend pins [get_pins $name/D]
  }
  return [list $pins $untimed [dict keys $proven]]
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  if {[llength $argv] != 1} {
    puts "scan data hold: FAIL usage: tclsh scripts/scan_data_hold.tcl FILE"
    exit 1
  }
  set handle [open [lindex $argv 0]]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set failed 0
  foreach line $lines {
    if {[next_state_ignores_data $line]} {
      puts "scan data hold: ignores D with SE high: $line"
    } else {
      puts "scan data hold: depends on D with SE high: $line"
      incr failed
    }
  }
  if {$failed || ![llength $lines]} {
    puts "scan data hold: FAIL $failed of [llength $lines] expressions"
    exit 1
  }
  puts "scan data hold: PASS [llength $lines] expressions"
}
