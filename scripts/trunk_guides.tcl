# The clock trunks' global-routing guides and the tile's macros, for
# flow/lib/trunk_map.py: one line per guide of each clock_trunk_* net (net,
# layer, box in um), then the die and each macro's box. Fails on a database
# without trunk nets or with a trunk net that has no guides.
#
#   TRUNK_ODB=build/tile/4_2_skew.odb TRUNK_OUT=build/tile/4_2_skew_trunks.tsv \
#     openroad -exit -no_init scripts/trunk_guides.tcl
foreach name {TRUNK_ODB TRUNK_OUT} {
  if {![info exists ::env($name)]} {
    error "trunk_guides: $name is not set"
  }
}
if {![file exists $::env(TRUNK_ODB)]} {
  error "trunk_guides: no database $::env(TRUNK_ODB)"
}
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {box} {
  global dbu
  return [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
set handle [open $::env(TRUNK_OUT) w]
set nets 0
foreach net [$block getNets] {
  if {![string match clock_trunk_* [$net getName]]} continue
  incr nets
  set guides [$net getGuides]
  if {![llength $guides]} {
    error "trunk_guides: [$net getName] has no guides"
  }
  foreach guide $guides {
    puts $handle "guide\t[$net getName]\t[[$guide getLayer] getName]\t[um [$guide getBox]]"
  }
}
if {!$nets} {
  error "trunk_guides: no clock_trunk_* nets in $::env(TRUNK_ODB)"
}
puts $handle "die\tdie\t-\t[um [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $handle "macro\t[$inst getName]\t[[$inst getMaster] getName]\t[um [$inst getBBox]]"
  }
}
close $handle
puts "trunk_guides: $nets trunk nets written to $::env(TRUNK_OUT)"
