set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir build/flow/lib
set_thread_count $::env(THREADS)
suppress_message PPL 70
source $platform_dir/liberty_suppressions.tcl

set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L

proc read_lefs {macro_lefs} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# the first library read sets the units (ps, fF), so standard cells go first
proc read_libraries {macro_libs {corners {ss ff}}} {
  global lib_dir
  define_corners {*}$corners
  foreach corner $corners {
    set tag [string toupper $corner]
    foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*VT_${tag}_*.lib]] {
      read_liberty -corner $corner $lib
    }
    foreach lib [dict get $macro_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

proc load_stage {odb macro_libs {corners {ss ff}}} {
  set ::skip_forwarded_clock [expr {[llength $corners] > 1}]
  set ::loaded_corners $corners
  read_db $odb
  read_libraries $macro_libs $corners
}

# With several corners loaded, read_spef without a corner left the fast
# corner on no extracted parasitics: in the partition's ECO a clock leaf
# buffer took 9.7 ps at FF where sign-off has 28.9 ps, and shift hold read
# 8.4 ps short on paths that meet (run port-eco-2). Each loaded corner reads
# the file.
proc read_spef_corners {file} {
  foreach corner $::loaded_corners {
    read_spef -corner $corner $file
  }
}

# Constraints on an extracted layout, in sign-off's order: the parasitics,
# then the SDC, whose port budgets take the registers' mean clock arrival
# (at_mean_arrival) as it stands when the SDC is read, then the parasitics
# again for the loads that the SDC set. Read ahead of the parasitics, the
# SDC took its reference register from unannotated wires: the partition's
# ECO read the configuration inputs' setup at +19.7 ps where sign-off read
# -8.7 ps (port-route-12, port-signoff-16).
proc apply_timing_extracted {sdc spef} {
  read_spef_corners $spef
  apply_timing $sdc
  read_spef_corners $spef
}

# a constraint that matches nothing is an error, not a warning
proc read_sdc_strict {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "sdc: $sdc: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) } $text]
  if {$warnings} {
    error "sdc: $sdc gave $warnings warnings"
  }
}

proc apply_timing {sdc} {
  global platform_dir dont_use_cells
  read_sdc_strict $sdc
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
}

# failing setup endpoints at ss, grouped by start and end register bus
proc report_failing_groups {report} {
  set worst {}
  set count {}
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [[[$path path] start_path] pin]]
    set end [get_full_name [$path pin]]
    regsub {(\[\d+\])*(\$\w+)?(/\w+)?$} $start {} start
    regsub {(\[\d+\])*(\$\w+)?(/\w+)?$} $end {} end
    set key "$start -> $end"
    dict incr count $key
    if {![dict exists $worst $key]} {
      dict set worst $key [sta::time_sta_ui [$path slack]]
    }
  }
  set handle [open $report w]
  foreach {key slack} [lsort -real -stride 2 -index 1 $worst] {
    puts $handle [format "%8.1f ps %6d endpoints  %s" $slack [dict get $count $key] $key]
  }
  close $handle
}

proc report_timing_summary {name} {
  set report build/$::level/$name
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.rpt
  report_checks -path_delay min -corner ff -group_path_count 3 -digits 1 >> $report.rpt
  report_tns -digits 1 >> $report.rpt
  report_failing_groups $report.failing.rpt
  set setup [[lindex [find_timing_paths -path_delay max -corner ss -sort_by_slack] 0] slack]
  set hold [[lindex [find_timing_paths -path_delay min -corner ff -sort_by_slack] 0] slack]
  puts [format "%s: worst setup %.1f ps (ss), worst hold %.1f ps (ff)" $name \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
}

# clock tree cells and repair margins
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set setup_margin 10
set hold_margin 10
set hold_buffer_percent 10

proc report_clock_tree_summary {name} {
  set report build/$::level/$name.clock.rpt
  report_clock_skew -setup -digits 1 > $report
  report_clock_skew -hold -digits 1 >> $report
  report_clock_latency -digits 1 >> $report
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr buffers
    }
  }
  puts "$name: $buffers clock tree cells"
}

# routing
set clock_min_layer M2
set routing_adjustment 0.25
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
  DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
