# usage: MODE=func CORNER=ss sta -no_init -no_splash -exit scripts/flat_timing.tcl
#   LEVEL=tile|port, VIEWS=signoff|flow, SIGNOFF_OUT=build/signoff, OUT=build/flat

proc fail {message} {
  puts "flat: FAIL $message"
  exit 1
}

foreach variable {MODE CORNER} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set flat_mode $::env(MODE)
set flat_corner $::env(CORNER)
source [file join [file dirname [info script]] flat_design.tcl]

# scan flops' data pins in shift
# With scan_en held high every scan flop loads SI, and the Liberty next state
# of each such cell is shown not to depend on D, so its D pin's hold check is
# dropped in shift. Flat, the tile's core latency puts the partitions' core
# registers about 300 ps behind the receive registers that feed their D pins.
set scan_note ""
if {$flat_mode eq "shift"} {
  source [file join [file dirname [info script]] scan_data_hold.tcl]
  lassign [scan_data_pins $libraries] data_pins untimed masters
  if {![llength $data_pins]} {
    fail "shift: no scan flop has SE held high"
  }
  set_false_path -hold -to $data_pins
  set scan_note [format "hold not checked at %d scan flops' D pins (SE held high, next state of %s independent of D); %d scan flops with SE not held" \
    [llength $data_pins] [join $masters {, }] $untimed]
  puts "flat: $scan_note"
}

# worst slack and total negative slack
set figures {}
foreach {name command} {
  setup {worst_slack -max}
  tns {total_negative_slack -max}
  hold {worst_slack -min}
  hold_tns {total_negative_slack -min}
} {
  if {[catch {{*}$command} value] || ![string is double -strict $value] || abs($value) > 1e20} {
    fail "$flat_mode $flat_corner: no $name figure ($value)"
  }
  dict set figures $name $value
}

# paths across the partition boundary, which neither level's own sign-off sees whole
set boundary_setup none
set boundary_hold none
if {[llength $partitions]} {
  set boundary_pins [get_pins [lmap partition $partitions {string cat $partition /*}]]
  foreach {side variable} {max boundary_setup min boundary_hold} {
    set paths [find_timing_paths -path_delay $side -through $boundary_pins -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      set $variable [format "%.1f ps" [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
  }
}

# worst paths
set report $flat_out/${flat_level}_${flat_mode}_${flat_corner}.rpt
set handle [open $report w]
puts $handle "$top $flat_mode $flat_corner, $flat_views views"
puts $handle [format "setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" \
  [dict get $figures setup] [dict get $figures tns] [dict get $figures hold] [dict get $figures hold_tns]]
if {[llength $partitions]} {
  puts $handle "across the partition boundary: setup $boundary_setup, hold $boundary_hold"
}
if {$scan_note ne ""} {
  puts $handle $scan_note
}
close $handle
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
if {[llength $partitions]} {
  report_checks -path_delay max -through $boundary_pins -group_path_count 3 -digits 1 >> $report
  report_checks -path_delay min -through $boundary_pins -group_path_count 3 -digits 1 >> $report
}

set line [format "%s %s setup %.1f ps tns %.1f ps hold %.1f ps hold tns %.1f ps" $flat_mode $flat_corner \
  [dict get $figures setup] [dict get $figures tns] [dict get $figures hold] [dict get $figures hold_tns]]
puts "flat: $line"
if {[llength $partitions]} {
  puts "flat: across the partition boundary: setup $boundary_setup, hold $boundary_hold"
}
puts "flat: worst paths in $report"
if {[dict get $figures setup] < 0 || [dict get $figures hold] < 0} {
  fail $line
}
puts "flat: PASS $line"
