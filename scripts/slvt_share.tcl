# usage: ODB=build/port/6_final.odb LEVEL=port openroad -exit -no_init scripts/slvt_share.tcl

proc fail {message} {
  puts "slvt_share: FAIL $message"
  exit 1
}

foreach variable {ODB LEVEL} {
  if {![info exists ::env($variable)]} {
    fail "$variable is not set"
  }
}
set odb $::env(ODB)
set level $::env(LEVEL)
if {$level ni {port tile}} {
  fail "LEVEL is '$level', not port or tile"
}

# the specification's limit, as a share of standard cells
set limit 28.0

# an override may only tighten the limit, so that a failing case can be set up on a clean database
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set override $::env(SLVT_LIMIT_PCT)
  if {![string is double -strict $override] || $override < 0 || $override > $limit} {
    fail "SLVT_LIMIT_PCT '$override' is not a number from 0 to $limit"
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

# standard cells by threshold voltage
set macro_masters {fakeregfile_128x64 fakeram7_256x32 port_partition}
set left_out [dict create macro 0 tap 0 filler 0 decap 0]
set flavours [dict create SL 0 L 0 R 0]
set unknown [dict create]
set cells 0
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
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr unknown $master_name
  }
}

puts [format "slvt_share: %s %s" $level $odb]
puts [format "slvt_share: left out %d macros, %d tap, %d filler and %d decap cells" \
  [dict get $left_out macro] [dict get $left_out tap] [dict get $left_out filler] [dict get $left_out decap]]
if {$cells == 0} {
  fail "no standard cells in $odb"
}
if {[dict size $unknown]} {
  fail "no threshold voltage in the names of [dict size $unknown] masters, first [lindex [dict keys $unknown] 0]"
}

set slvt [dict get $flavours SL]
set share [expr {100.0 * $slvt / $cells}]
puts [format "slvt_share: %d standard cells: %d SLVT, %d LVT, %d RVT" $cells $slvt [dict get $flavours L] [dict get $flavours R]]
puts [format "slvt_share: SLVT %.2f%% of standard cells (limit %.1f%%)" $share $limit]
if {$share > $limit} {
  fail [format "SLVT is %.2f%% of standard cells, over %.1f%% at %s" $share $limit $level]
}
puts [format "slvt_share: PASS %.2f%% SLVT at %s (%d of %d cells)" $share $level $slvt $cells]
