source flow/port/setup.tcl
source flow/lib/clock.tcl

load_stage $out_dir/3_place.odb $macro_libs
apply_timing $func_sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set block [ord::get_db_block]

# The platform estimates clock wires at M2's resistance, about three times
# what the tree gets on M5, which would overbuild the tree.
set_wire_rc -clock -layer M5

# a point 2 um inside the die from a pin, in um
proc bterm_inside_location {block bterm} {
  set dbu [$block getDbUnitsPerMicron]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$block getDieArea]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set x [expr {min(max($x, 2.0), double([$die xMax]) / $dbu - 2.0)}]
  set y [expr {min(max($y, 2.0), double([$die yMax]) / $dbu - 2.0)}]
  return [list $x $y]
}

# Every input that switches gets a buffer beside its pin. The placer's
# port buffering skips the inputs under case analysis and the scan inputs,
# which are joined to their chains only after it.
set clock_ports {core_clk tx_clk rx_clk}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
  set loads [input_iterms $net]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  lassign [bterm_inside_location $block $bterm] x y
  insert_buffer -net [$net getName] -buffer_cell $port_buffer -location [list $x $y] \
    -buffer_name [string trim [regsub -all {\W+} [$bterm getName] _] _]_input_buffer
}

# clock gates
# The wrapper's ICGx1 took up to 45 ps with a slow edge into its subtree, so
# every gate is resized here. A core_clk gate is placed on the line from the
# clock pin to its registers, at most 12 um from the pin, so that the tree
# ahead of the gates, which runs at idle, stays short and the gated trees
# carry the distance. The port clocks' gates stay beside their registers.
set dbu [$block getDbUnitsPerMicron]
set core_net [[$block findBTerm core_clk] getNet]
lassign [bterm_inside_location $block [$block findBTerm core_clk]] pin_x pin_y
set pin_x [expr {$pin_x * $dbu}]
set pin_y [expr {$pin_y * $dbu}]
set radius [expr {12.0 * $dbu}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  $inst swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  set sinks [input_iterms [[$inst findITerm GCLK] getNet]]
  if {![llength $sinks]} continue
  lassign [iterms_center $sinks] x y
  if {[[$inst findITerm CLK] getNet] eq $core_net} {
    set distance [expr {hypot($x - $pin_x, $y - $pin_y)}]
    if {$distance > $radius} {
      set x [expr {round($pin_x + ($x - $pin_x) * $radius / $distance)}]
      set y [expr {round($pin_y + ($y - $pin_y) * $radius / $distance)}]
    }
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
}

# The tree builder would balance the forwarded clock's gate like a register
# and put delay buffers ahead of it. The gate (u_tx_clk_out_gate, which holds
# tx_clk_out low in test mode) and the output buffer behind it are kept; any
# buffers between tx_clk and the gate are taken out, and the gate's clock
# input joins the link output registers' own buffer once the tree is built.
set tx_net [[$block findBTerm tx_clk] getNet]
set forward_gate [$block findInst u_tx_clk_out_gate]
if {$forward_gate eq "NULL"} {
  error "cts: no instance u_tx_clk_out_gate on the forwarded clock"
}
set forward_input [$forward_gate findITerm A]
set net [$forward_input getNet]
set chain {}
while {$net ne $tx_net && [set driver [$net getFirstOutput]] ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
  lappend chain [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}
if {$net ne $tx_net} {
  error "cts: the forwarded clock's gate is not fed from tx_clk through buffers"
}
$forward_input disconnect
foreach inst $chain {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
set net [[$block findBTerm tx_clk_out] getNet]
set driver [$net getFirstOutput]
if {$driver eq "NULL" || ([$driver getInst] ne $forward_gate && ![string match BUF* [[[$driver getInst] getMaster] getName]])} {
  error "cts: tx_clk_out is driven neither by its gate nor by a buffer"
}

# buffer at each clock pin
foreach port $clock_ports {
  lassign [bterm_inside_location $block [$block findBTerm $port]] x y
  insert_buffer -net $port -buffer_cell $clock_pin_buffer -location [list $x $y] \
    -buffer_name ${port}_pin_buffer -net_name ${port}_root
}

# core, tx and rx trees, with the clock gates at their leaves
# The tree builder finds no layout for its dummy-load inverter on this kit
# (CTS-0118), so the trees are balanced without dummy loads. The gates are
# clustered ten to a leaf buffer within 30 um, against four by default. With
# 30 to a cluster the tree builder stopped on an assertion in its sink
# clustering on the rx_clk gates' net.
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size 10 -macro_clustering_max_diameter 30 \
  -repair_clock_nets -dont_use_dummy_load

# The link output registers and the forwarded clock share one buffer, fed
# from the tree level above the leaves that clocked most of the registers,
# so that the clock leaves with its data.
set link [register_clock_pins $block $tx_link_patterns]
set parents {}
foreach iterm $link {
  set leaf [[[$iterm getNet] getFirstOutput] getInst]
  dict incr parents [[[$leaf findITerm A] getNet] getName]
}
set parent [lindex [lsort -integer -decreasing -stride 2 -index 1 $parents] 0]
set old_leaves [lsort -unique [lmap iterm $link {$iterm getNet}]]
add_clock_buffer $block tx_clk_link $clock_leaf_buffer [$block findNet $parent] \
  [concat $link [list $forward_input]] [iterms_center $link]
foreach net $old_leaves {
  remove_idle_clock_buffers $net
}

proc bypass_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [input_iterms $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# the gates that a net reaches through buffers, or nothing when it also
# reaches another cell
proc gates_below {net} {
  set gates {}
  foreach iterm [input_iterms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[string match BUF* $master]} {
      set below [gates_below [[$inst findITerm Y] getNet]]
      if {![llength $below]} {
        return {}
      }
      lappend gates {*}$below
    } else {
      return {}
    }
  }
  return $gates
}

# delay buffers behind the gates
# The latency balancer delays the gates with the shorter subtrees by
# buffers ahead of them, which run at idle. Each such buffer is taken out and
# one of the same cell is put behind every gate below it, so the arrivals stay
# and the buffers stop with their gates.
set moved 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set gates [gates_below [[$inst findITerm Y] getNet]]
  if {![llength $gates]} continue
  set master [[$inst getMaster] getName]
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    add_clock_buffer $block clkbuf_gated_delay_$moved $master $output [input_iterms $output] [inst_center $gate]
    incr moved
  }
  bypass_buffer $inst
}
puts "cts: $moved delay buffers put behind their gates"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Shallower trees. The tree builder roots the gates' tree in a buffer of
# fanout two beside the pin buffer and then delays the ungated registers to
# match, about 18 ps at SS for each stage. The pin buffer drives the first
# level of the gates' tree itself, and series buffers come out of the ungated
# branch while its registers still arrive more than 10 ps after the gated
# ones on average.
proc behind_gate {iterm} {
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc drives_gate {net} {
  foreach iterm [input_iterms $net] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {[string match BUF* $master] && [drives_gate [[[$iterm getInst] findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

proc mean_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set sums {0.0 0.0}
  set counts {0 0}
  dict for {pin corners} $pins {
    set side [behind_gate [sta::sta_to_db_pin $pin]]
    lset sums $side [expr {[lindex $sums $side] + 1e12 * [dict get $corners ss]}]
    lset counts $side [expr {[lindex $counts $side] + 1}]
  }
  return [lmap sum $sums count $counts {expr {$count ? $sum / $count : 0.0}}]
}

foreach port $clock_ports {
  set pin_buffer [[lindex [input_iterms [[$block findBTerm $port] getNet]] 0] getInst]
  set pin_net [[$pin_buffer findITerm Y] getNet]
  foreach iterm [input_iterms $pin_net] {
    set inst [$iterm getInst]
    if {[string match clkbuf_0_* [$inst getName]] && [llength [input_iterms [[$inst findITerm Y] getNet]]] <= 2} {
      bypass_buffer $inst
    }
  }
  # series buffers that lead to ungated registers only
  set series {}
  foreach iterm [input_iterms $pin_net] {
    set inst [$iterm getInst]
    if {![regexp {^(delaybuf|clkbuf_regs)_} [$inst getName]]} continue
    set chain {}
    while {[string match BUF* [[$inst getMaster] getName]]} {
      set loads [input_iterms [[$inst findITerm Y] getNet]]
      if {[llength $loads] != 1} break
      lappend chain $inst
      set inst [[lindex $loads 0] getInst]
    }
    if {[string match BUF* [[$inst getMaster] getName]] && ![drives_gate [[$inst findITerm Y] getNet]]} {
      lappend series {*}$chain
    }
  }
  estimate_parasitics -placement
  lassign [mean_arrivals $port] ungated gated
  puts [format "cts: %s ungated %.1f ps, gated %.1f ps" $port $ungated $gated]
  while {$gated > 0 && $ungated - $gated > 10.0 && [llength $series]} {
    set series [lassign $series inst]
    puts "cts: [$inst getName] taken out"
    bypass_buffer $inst
    estimate_parasitics -placement
    lassign [mean_arrivals $port] ungated gated
    puts [format "cts: %s ungated %.1f ps, gated %.1f ps" $port $ungated $gated]
  }
}

detailed_placement
check_placement -verbose

report_clock_tree_summary 4_1_tree
write_db $out_dir/4_1_tree.odb
