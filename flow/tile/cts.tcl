source flow/tile/setup.tcl
source flow/lib/clock.tcl

load_stage $out_dir/3_place.odb $macro_libs
apply_timing $func_sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_buffer {master name x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc pin_location {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# middle of the band, between the two rows of regfiles
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set south_top [$die yMin]
set north_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set box [$inst getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 < $die_middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set trunk_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]
puts [format "cts: trunk along y = %.2f um, between macro rows at %.2f and %.2f um" \
  $trunk_y [expr {double($south_top) / $dbu}] [expr {double($north_bottom) / $dbu}]]

# core clock sinks by kind
# Macro clock pins are sorted by their schedule entry. Entries with the same
# offsets share taps and leaf buffers.
set schedule [read_skew_schedule $skew_schedule]
set core_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
set register_pins {}
set macro_groups {}
foreach iterm [$core_net getITerms] {
  set inst [$iterm getInst]
  set name "[$inst getName]/[[$iterm getMTerm] getName]"
  if {[[$inst getMaster] getName] eq "port_partition"} {
    lappend partition_pins $iterm
    continue
  }
  if {![[$inst getMaster] isBlock]} {
    lappend register_pins $iterm
    continue
  }
  set entry_found 0
  foreach entry $schedule {
    lassign $entry sinks clock offset_ss offset_ff
    if {$clock eq "core_clk" && [string match $sinks $name]} {
      dict lappend macro_groups [list $offset_ss $offset_ff] $iterm
      set entry_found 1
      break
    }
  }
  if {!$entry_found} {
    error "cts: $name has no entry in the skew schedule"
  }
}
set tx_net [[$block findBTerm tx_clk] getNet]
set tx_pins [$tx_net getITerms]
foreach iterm [concat [$core_net getITerms] $tx_pins] {
  $iterm disconnect
}
puts "cts: core_clk has [llength $partition_pins] partition pins, [llength $register_pins] register and\
  clock gate pins and [tcl::mathop::+ {*}[lmap {key pins} $macro_groups {llength $pins}]] macro pins"

# trunk layout
# Both trunks start beside their pins and reach their easternmost sink. Each
# segment between two repeaters is one tap point. The segments are routed at
# the default width (see clear_clock_rules).
set east 0.0
foreach iterm [concat $partition_pins $register_pins {*}[dict values $macro_groups]] {
  set east [expr {max($east, [lindex [pin_location $iterm] 0])}]
}
proc trunk_start {clock} {
  global block dbu
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  return [expr {double([$box xMax]) / $dbu + 1.0}]
}

# a trunk of repeaters at a fixed pitch from a clock pin, one net a segment
proc build_trunk {clock y start east pitch} {
  global trunk_buffer
  set count [expr {max(1, int(ceil(($east - $start) / $pitch)))}]
  set input [[[ord::get_db_block] findBTerm $clock] getNet]
  set segments {}
  for {set index 0} {$index < $count} {incr index} {
    set repeater [place_buffer $trunk_buffer clock_trunk_${clock}_$index [expr {$start + $index * $pitch}] $y]
    [$repeater findITerm A] connect $input
    set input [clock_net clock_trunk_${clock}_$index]
    [$repeater findITerm Y] connect $input
    lappend segments $input
  }
  return $segments
}

proc segment_index {x start count pitch} {
  return [expr {min($count - 1, max(0, int(floor(($x - $start) / $pitch))))}]
}

# a tap buffer on a trunk segment driving its loads
proc add_tap {segment name x y loads {master ""}} {
  global tap_buffer
  set tap [place_buffer [expr {$master eq "" ? $tap_buffer : $master}] $name $x $y]
  [$tap findITerm A] connect $segment
  set net [clock_net $name]
  [$tap findITerm Y] connect $net
  foreach iterm $loads {
    $iterm connect $net
  }
  return $net
}

# core trunk
set core_start [trunk_start core_clk]
set core_segments [build_trunk core_clk $trunk_y $core_start $east $trunk_pitch]
set segment_count [llength $core_segments]
puts [format "cts: core_clk trunk of %d segments of %.1f um from x = %.1f to %.1f um" $segment_count $trunk_pitch \
  $core_start [expr {$core_start + $segment_count * $trunk_pitch}]]

# partitions' core_clk pins, a tap for each
set taps 0
foreach iterm $partition_pins {
  set x [lindex [pin_location $iterm] 0]
  set index [segment_index $x $core_start $segment_count $trunk_pitch]
  add_tap [lindex $core_segments $index] clock_tap_partition_$taps $x $trunk_y [list $iterm] $trunk_buffer
  incr taps
}

# SRAM clock pins
# Pins of one entry within the pair distance share a leaf buffer between
# them, because the tree builder leaves macro pins on long leaf nets. Each
# macro row has its own taps: on a shared tap the north row, 36 um from the
# trunk, trailed the south row by 12 to 25 ps at SS.
set leaf 0
set group 0
dict for {offsets pins} $macro_groups {
  set pins [lsort -real -index 1 [lsort -real -index 2 [lmap iterm $pins {list $iterm {*}[pin_location $iterm]}]]]
  set by_segment {}
  while {[llength $pins]} {
    set pins [lassign $pins first]
    lassign $first iterm x y
    set cluster [list $iterm]
    set nearest -1
    set nearest_distance $leaf_pair_distance
    set index 0
    foreach other $pins {
      lassign $other - other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance <= $nearest_distance} {
        set nearest $index
        set nearest_distance $distance
      }
      incr index
    }
    if {$nearest >= 0} {
      lassign [lindex $pins $nearest] other other_x other_y
      lappend cluster $other
      set x [expr {($x + $other_x) / 2}]
      set y [expr {($y + $other_y) / 2}]
      set pins [lreplace $pins $nearest $nearest]
    }
    set buffer [place_buffer $leaf_buffer clock_leaf_$leaf $x $y]
    set net [clock_net clock_leaf_$leaf]
    [$buffer findITerm Y] connect $net
    foreach iterm $cluster {
      $iterm connect $net
    }
    set row [expr {$y > $trunk_y ? "north" : "south"}]
    dict lappend by_segment [list [segment_index $x $core_start $segment_count $trunk_pitch] $row] \
      [list [$buffer findITerm A] $x]
    incr leaf
  }
  dict for {key leaves} $by_segment {
    lassign $key index row
    set x [mean [lmap item $leaves {lindex $item 1}]]
    add_tap [lindex $core_segments $index] clock_tap_macro_${group}_${index}_$row $x $trunk_y [lmap item $leaves {lindex $item 0}]
  }
  incr group
}
puts "cts: $leaf leaf buffers on SRAM clock pins in $group groups"

# top registers and clock gates
# Clock gates and registers get taps of their own, because the tree builder
# balances no gated branch against its parent's registers: with one tap for
# both, gated registers trailed the others by 75 to 85 ps at SS. Every clock
# gate's output net gets a tree of its own, since the tree builder builds
# none below a gate whose net is not listed.
set gate_pins {}
set flop_pins {}
set tree_nets {}
foreach iterm $register_pins {
  set gated_net ""
  foreach output [[$iterm getInst] getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] eq "CLOCK"} {
        set gated_net [[$output getNet] getName]
      }
    }
  }
  if {$gated_net eq ""} {
    lappend flop_pins $iterm
  } else {
    lappend gate_pins $iterm
    lappend tree_nets $gated_net
  }
}
set taps 0
foreach {kind pins} [list register $flop_pins gate $gate_pins] {
  set by_segment {}
  foreach iterm $pins {
    dict lappend by_segment [segment_index [lindex [pin_location $iterm] 0] $core_start $segment_count $trunk_pitch] $iterm
  }
  dict for {index pins} $by_segment {
    set x [mean [lmap iterm $pins {lindex [pin_location $iterm] 0}]]
    lappend tree_nets [[add_tap [lindex $core_segments $index] clock_tap_${kind}_$index $x $trunk_y $pins] getName]
    incr taps
  }
}
puts "cts: [llength $flop_pins] registers and [llength $gate_pins] clock gates on $taps taps"

# tx_clk trunk
# It runs beside the core trunk and is left unbalanced, because no tx_clk
# path runs between partitions.
set tx_east [tcl::mathfunc::max {*}[lmap iterm $tx_pins {lindex [pin_location $iterm] 0}]]
set tx_start [trunk_start tx_clk]
set tx_segments [build_trunk tx_clk [expr {$trunk_y - $tx_trunk_spacing}] $tx_start $tx_east $tx_trunk_pitch]
set taps 0
foreach iterm $tx_pins {
  set x [lindex [pin_location $iterm] 0]
  set index [segment_index $x $tx_start [llength $tx_segments] $tx_trunk_pitch]
  add_tap [lindex $tx_segments $index] clock_tap_tx_$taps $x [expr {$trunk_y - $tx_trunk_spacing}] [list $iterm] $trunk_buffer
  incr taps
}
puts "cts: tx_clk trunk of [llength $tx_segments] segments, $taps taps"

# The trunks, the partitions' and the SRAMs' taps are left alone by the tree
# builder's and later stages' repairs, which otherwise buffer them again.
foreach net [$block getNets] {
  if {![regexp {^(core_clk|tx_clk|clock_(trunk|leaf|tap_(partition|macro|tx))_.*)$} [$net getName]]} continue
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

# the tree below the register taps and the clock gates
# The tree builder's rules are left off, since global routing at the tile
# runs without them (GRT-0273 on some 200 tap nets).
# The tree builder clones a tap buffer whose clock gates lie far apart, as it
# clones clock gates, and joins the clone's input to the trunk (run
# tile-route-5: ODB-0373 on clock_trunk_core_clk_3, where tap gate 3 fed the
# gates of banks 3 to 5). The trunk nets are open to that for the tree
# builder alone. Each clone then takes its tap's name, so that the skew stage
# pads it as a tap of its own; any other change to a trunk net stops here.
detailed_placement
repair_clock_inverters
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set held_nets [$net getName] [lmap iterm [$net getITerms] {$iterm getId}]
    $net setDoNotTouch 0
  }
}
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -dont_use_dummy_load -apply_ndr none
dict for {name ids} $held_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "cts: the tree builder removed $name"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getId] in $ids} continue
    set inst [$iterm getInst]
    if {[regexp {^clock_tap_(register|gate)_\d+_clone_\d+$} [$inst getName]] && [string match clock_trunk_core_clk_* $name]} {
      # a clone moved here from another segment
      continue
    }
    if {![regexp {^clone_(\d+)_(clock_tap_(register|gate)_\d+)$} [$inst getName] -> count tap]} {
      error "cts: the tree builder joined [$inst getName] to $name"
    }
    $inst rename ${tap}_clone_$count
    puts "cts: the tree builder cloned $tap on $name as [$inst getName]"
    # The clone stands by its own gates, which may lie under another
    # segment: tap gate 3's clone sat at x = 137 um on the segment from 271
    # to 361 um, and its input arrived at 415 ps at SS on the global route,
    # against 95 ps for the taps beside it (run tile-route-6). It joins the
    # segment above it.
    if {[string match clock_trunk_core_clk_* $name]} {
      set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
      set nearest [lindex $core_segments [segment_index $x $core_start $segment_count $trunk_pitch]]
      if {[$nearest getName] ne $name} {
        $iterm disconnect
        $iterm connect $nearest
        puts "cts: [$inst getName] at x = [format %.1f $x] um joins [$nearest getName]"
      }
    }
  }
  if {[llength [$net getITerms]] < [llength $ids]} {
    error "cts: the tree builder took loads off $name"
  }
  $net setDoNotTouch 1
}

# A clock gate that the tree builder clones can come back with its clock pin
# unconnected: in tile-route-14 the clones of three banks' read gates left 15
# registers without a clock. Each such clone takes its original's clock net,
# and any clock gate still without a driven clock stops the stage.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] eq "NULL" && [regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} {
    set original [$block findInst $original_name]
    if {$original ne "NULL" && [[$original findITerm CLK] getNet] ne "NULL"} {
      $clock_pin connect [[$original findITerm CLK] getNet]
      puts "cts: [$inst getName] takes the clock net of $original_name"
    }
  }
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL" || [llength [lsearch -all -inline -not -exact [lmap iterm [$clock_net getITerms] {$iterm isOutputSignal}] 0]] == 0} {
    error "cts: clock gate [$inst getName] has no driven clock"
  }
}
detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_summary 4_1_tree
write_db $out_dir/4_1_tree.odb
