# sourced from the project's root by flat_timing.tcl and clock_targets.tcl,
# which set fail, flat_mode and flat_corner

set flat_level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "tile"}]
set flat_views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "signoff"}]
set flat_out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/flat"}]
if {$flat_level ni {tile port}} {
  fail "LEVEL is '$flat_level', not tile or port"
}
if {$flat_mode ni {func shift}} {
  fail "MODE is '$flat_mode', not func or shift"
}
if {$flat_corner ni {ss ff}} {
  fail "CORNER is '$flat_corner', not ss or ff"
}
file mkdir $flat_out

# netlists and parasitics of each level
# The sign-off command extracts each corner with its own RC. The flow writes
# one extraction, which then serves both corners.
set tag [string toupper $flat_corner]
set levels [expr {$flat_level eq "tile" ? {port tile} : {port}}]
set flat_files {}
foreach level $levels {
  switch $flat_views {
    signoff {
      set folder [expr {[info exists ::env(SIGNOFF_OUT)] ? $::env(SIGNOFF_OUT) : "build/signoff"}]/$level
      dict set flat_files $level netlist $folder/layout/final.v
      dict set flat_files $level spef $folder/parasitics/$tag.spef
    }
    flow {
      dict set flat_files $level netlist build/$level/6_final.v
      dict set flat_files $level spef build/$level/6_final.spef
    }
    default {
      fail "VIEWS is '$flat_views', not signoff or flow"
    }
  }
}
dict for {level files} $flat_files {
  dict for {kind file} $files {
    if {![file isfile $file]} {
      fail "$level $kind $file not found"
    }
  }
}

# libraries of the corner
# Standard cells go first, so that their units (ps, fF) hold. The SRAMs have
# a typical view only, which serves both corners under the SDC's derates.
suppress_msg 1212
define_corners $flat_corner
set libraries [lsort [glob -nocomplain build/flow/lib/asap7sc7p5t_*VT_${tag}_*.lib]]
if {![llength $libraries]} {
  fail "no $tag standard-cell Liberty in build/flow/lib (make flow-setup)"
}
if {$flat_level eq "tile"} {
  lappend libraries build/flow/lib/fakeregfile_128x64.lib build/flow/lib/fakeram7_256x32.lib
}

# The kit's clock gates put a condition on their falling-edge arc. With the
# enable held by case analysis (test_mode in shift) that condition disables
# the default arc as well, and no rising edge would pass the gate, so the
# condition is dropped in a run-time copy.
file mkdir $flat_out/liberty
set gate_condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
foreach library $libraries {
  if {[string match *_SEQ_* [file tail $library]]} {
    set handle [open $library]
    set text [read $handle]
    close $handle
    if {[regsub -all $gate_condition $text {\1} text]} {
      set library $flat_out/liberty/[file tail $library]
      set handle [open $library w]
      puts -nonewline $handle $text
      close $handle
    }
  }
  if {[catch {read_liberty $library} message]} {
    fail "read_liberty $library: $message"
  }
}

# link
# port_partition has no Liberty here, so it links as the module from the
# partition's netlist. Taps, fillers and decaps have no Liberty either and
# become empty black boxes, which time nothing.
set top [expr {$flat_level eq "tile" ? "switch_tile" : "port_partition"}]
sta::redirect_string_begin
set failed [catch {
  if {$flat_level eq "tile"} {
    read_verilog [dict get $flat_files tile netlist]
  }
  read_verilog [dict get $flat_files port netlist]
  link_design $top
} message]
set text [sta::redirect_string_end]
if {$failed} {
  fail "link $top: $message"
}
foreach line [split $text \n] {
  if {[regexp {module (\S+) not found} $line -> module]} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
      fail "link $top: $module has no Liberty or module"
    }
  } elseif {[regexp {^(Warning|Error)} $line]} {
    fail "link $top: $line"
  }
}

set partitions {}
if {$flat_level eq "tile"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] eq "port_partition"} {
      if {![get_property $cell is_hierarchical]} {
        fail "[get_full_name $cell] is a leaf cell, not the partition's netlist"
      }
      lappend partitions [get_full_name $cell]
    }
  }
  if {![llength $partitions]} {
    fail "switch_tile holds no port_partition"
  }
}

# parasitics
# The sign-off command writes its divider as | where names hold a slash, and
# the reader must use the same one.
proc read_level_spef {file args} {
  set handle [open $file]
  set head [read $handle 4096]
  close $handle
  if {![regexp -line {^\*DIVIDER\s+(\S)} $head -> divider]} {
    fail "$file has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $file} message]
  set text [sta::redirect_string_end]
  sta::set_path_divider /
  if {$failed} {
    fail "read_spef $args $file: $message"
  }
  set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
  if {[llength $warnings]} {
    fail "read_spef $args $file: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

if {$flat_level eq "tile"} {
  read_level_spef [dict get $flat_files tile spef]
  foreach partition $partitions {
    read_level_spef [dict get $flat_files port spef] -path $partition
  }
} else {
  read_level_spef [dict get $flat_files port spef]
}

# annotation
# A partition's SPEF joins the tile's at the partition pins only when the
# tile's is read first, and a wrong order shows here as partial annotation.
# Drivers without any load have no extracted wire and are only counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set counts {}
set section ""
set dangling 0
set missing {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
    dict set counts $section $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [sta::find_pin $name]
  if {$section eq "" || $pin eq "" || $pin eq "NULL"} {
    fail "report_parasitic_annotation: unparsed line '$line'"
  }
  set loads 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr loads
    }
  }
  $edges finish
  if {$section eq "unannotated" && !$loads} {
    incr dangling
  } else {
    lappend missing "$name ($section)"
  }
}
if {[dict size $counts] != 2} {
  fail "report_parasitic_annotation gave no counts: [string range $text 0 200]"
}
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers lack parasitics, first: [lindex $missing 0]"
}

# constraints
# The SDC sets its port budgets against the built tree once clock_tree_built
# is set.
set ::clock_tree_built 1
set sdc constraints/${flat_level}_${flat_mode}.sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
if {$failed} {
  fail "read_sdc $sdc: $message"
}
set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
if {[llength $warnings]} {
  fail "read_sdc $sdc: [llength $warnings] warnings, first: [lindex $warnings 0]"
}
# Inside each partition the partition's own crossing exceptions hold, as in
# its own sign-off, in the modes whose partition constraints source them
# (in shift one scan clock stands for every clock and there are none); the
# tile's constraints name only the tile's paths.
set crossings constraints/port_crossings.sdc
set handle [open constraints/port_${flat_mode}.sdc]
set partition_sdc [read $handle]
close $handle
if {$flat_level eq "tile" && [string first [file tail $crossings] $partition_sdc] >= 0} {
  foreach partition $partitions {
    current_instance $partition
    sta::redirect_string_begin
    set failed [catch {read_sdc $crossings} message]
    set text [sta::redirect_string_end]
    current_instance
    if {$failed} {
      fail "read_sdc $crossings in $partition: $message"
    }
    set warnings [regexp -all -line -inline {^(?:Warning|Error).*$} $text]
    if {[llength $warnings]} {
      fail "read_sdc $crossings in $partition: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
  }
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

puts [format "flat: %s %s %s, %s views, %d partitions, %d drivers without load" \
  $top $flat_mode $flat_corner $flat_views [llength $partitions] $dangling]
