# usage: ODB=build/port/6_final.odb LEVEL=port openroad -exit -no_init scripts/hold_buffers.tcl

proc fail {message} {
  puts "hold_buffers: FAIL $message"
  exit 1
}

foreach variable {ODB LEVEL} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set odb $::env(ODB)
set level $::env(LEVEL)

# the specification's limits, as a share of standard-cell area
set limits {port 8.0 tile 10.0}
if {![dict exists $limits $level]} {
  fail "LEVEL is '$level', not port or tile"
}
set limit [dict get $limits $level]

# an override may only tighten the limit, so that a failing case can be set up on a clean database
if {[info exists ::env(HOLD_LIMIT_PCT)]} {
  set override $::env(HOLD_LIMIT_PCT)
  if {![string is double -strict $override] || $override < 0 || $override > $limit} {
    fail "HOLD_LIMIT_PCT '$override' is not a number from 0 to $limit"
  }
  set limit $override
}

if {![file exists $odb]} {
  fail "$odb not found"
}
if {[catch {read_db $odb} message]} {
  fail "read_db $odb: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb holds no block"
}
set microns [$block getDbUnitsPerMicron]

# standard cells and the buffers added by hold repair
set macro_masters {fakeregfile_128x64 fakeram7_256x32 port_partition}
set left_out [dict create macro 0 tap 0 filler 0 decap 0]
set cells 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters [dict create]
set tree_buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || $master_name in $macro_masters} {
    dict incr left_out macro
    continue
  }
  if {[string match TAPCELL* $master_name]} {
    dict incr left_out tap
    continue
  }
  if {[string match FILLER* $master_name]} {
    dict incr left_out filler
    continue
  }
  if {[string match DECAP* $master_name]} {
    dict incr left_out decap
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $microns / $microns}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set inst_name [$inst getName]
  # repair_timing -hold names its buffers hold<N>, and the hold ECO eco_hold_<N>
  if {[regexp {^(hold[0-9]+|eco_hold_.+)$} $inst_name]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters $master_name
  }
  if {[string match clkbuf_* $inst_name]} {
    incr tree_buffers
  }
}

puts [format "hold_buffers: %s %s" $level $odb]
puts [format "hold_buffers: left out %d macros, %d tap, %d filler and %d decap cells" \
  [dict get $left_out macro] [dict get $left_out tap] [dict get $left_out filler] [dict get $left_out decap]]
puts [format "hold_buffers: %d standard cells, %.1f um2" $cells $cell_area]
if {$cells == 0} {
  fail "no standard cells in $odb"
}

# hold repair follows the clock tree, and a database without one has nothing to judge
if {$tree_buffers == 0} {
  fail "no clock tree buffers (clkbuf_*) in $odb, so hold repair has not run"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_buffers: %d hold buffers, %.1f um2, %.2f%% of standard-cell area (limit %.1f%%)" \
  $hold_count $hold_area $share $limit]
dict for {master_name count} $hold_masters {
  puts [format "hold_buffers:   %-24s %d" $master_name $count]
}
if {$share > $limit} {
  fail [format "%.2f%% of standard-cell area in hold buffers, over %.1f%% at %s" $share $limit $level]
}
puts [format "hold_buffers: PASS %.2f%% of standard-cell area at %s (%d buffers)" $share $level $hold_count]
