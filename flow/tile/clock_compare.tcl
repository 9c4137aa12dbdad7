source flow/tile/setup.tcl
source flow/lib/clock.tcl

# usage: openroad flow/tile/clock_compare.tcl, with COMPARE_ODB and
# COMPARE_SPEF to name another extracted database than the final one
set odb [expr {[info exists ::env(COMPARE_ODB)] ? $::env(COMPARE_ODB) : "$out_dir/6_final.odb"}]
set spef [expr {[info exists ::env(COMPARE_SPEF)] ? $::env(COMPARE_SPEF) : "$out_dir/6_final.spef"}]
set ::clock_tree_built 1
load_stage $odb $macro_libs
apply_timing $func_sdc
set_propagated_clock [all_clocks]
read_spef_corners $spef
sta::worst_slack_cmd max

# routed arrivals from the skew stage
set routed {}
set handle [open $out_dir/4_2_skew_taps.tsv]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] point kind corner time sinks
  dict set routed $point kind $kind
  dict set routed $point sinks $sinks
  dict set routed $point $corner $time
}
close $handle

# Each tap's mean arrival on extraction against its global route. A group
# whose taps differ by more than the limit needs the skew stage again, which
# then adds these differences to its routed arrivals.
set limit 10.0
set report [open $out_dir/6_final.clock_compare.rpt w]
set corrections [open $out_dir/clock_corrections.tsv w]
puts $report "tap                               kind        corner  routed  extracted  difference"
set worst {}
dict for {point group} $routed {
  set kind [dict get $group kind]
  set clock [expr {$kind eq "tx" ? "tx_clk" : "core_clk"}]
  foreach corner {ss ff} {
    set extracted [mean_pin_arrival [lmap name [dict get $group sinks] {sta::find_pin $name}] $clock $corner]
    set difference [expr {$extracted - [dict get $group $corner]}]
    puts $report [format "%-33s %-11s %-6s %7.1f %10.1f %11.1f" $point $kind $corner [dict get $group $corner] \
      $extracted $difference]
    if {$kind ne "tx"} {
      puts $corrections [format "%s\t%s\t%.1f" $point $corner $difference]
    }
    if {![dict exists $worst $kind $corner] || abs($difference) > abs([dict get $worst $kind $corner])} {
      dict set worst $kind $corner $difference
    }
  }
}
close $corrections

puts $report "\ngroup        worst difference at SS and FF"
set repeat {}
dict for {kind corners} $worst {
  set line [format "%-12s %8.1f %8.1f" $kind [dict get $corners ss] [dict get $corners ff]]
  puts $report $line
  puts "clock_compare: $line"
  if {max(abs([dict get $corners ss]), abs([dict get $corners ff])) > $limit && $kind ne "tx"} {
    lappend repeat $kind
  }
}
close $report
if {[llength $repeat]} {
  puts "clock_compare: [join $repeat {, }] differ from extraction by more than $limit ps, so the skew stage is to be run again"
} else {
  puts "clock_compare: every group within $limit ps of extraction"
}
