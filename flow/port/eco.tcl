source flow/port/setup.tcl
source flow/lib/database.tcl

# ECO on the routed partition, against the routed parasitics, in four
# sessions of one mode and one corner each:
#   STEP=clock  clock-pin slew at TT
#   STEP=shift  shift-mode hold at FF
#   STEP=hold   functional hold at FF
#   STEP=setup  functional setup at SS, then the routing of whatever changed
# Each session loads the one corner that it repairs, as sign-off times one
# corner at a time. The stage's earlier form loaded both and read the SPEF
# once, which left FF on no extracted parasitics: it saw shift-mode hold on
# the in_data chain 8.4 ps short where sign-off has it met, and missed the
# one endpoint that sign-off fails (run port-eco-2).
#
# A register that launches a hold miss, or comes within the margin, is first
# made slower by the next threshold voltage of the same footprint (SLVT to
# LVT, LVT to RVT): its wires stay as they are. Buffers are added only where
# that leaves a miss, and only then do cells move and nets get routed again.
set step $::env(STEP)
set ::clock_tree_built 1
set swap_margin 5
set swap_file $out_dir/5_3_eco_swaps.tsv
switch $step {
  clock {
    set input 5_2_route
    set corner tt
    set sdc $func_sdc
  }
  shift {
    set input 5_3_eco_clock
    set corner ff
    set sdc $shift_sdc
  }
  hold {
    set input 5_3_eco_shift
    set corner ff
    set sdc $func_sdc
  }
  setup {
    set input 5_3_eco_hold
    set corner ss
    set sdc $func_sdc
  }
  default {
    error "eco: unknown step $step"
  }
}
load_stage $out_dir/$input.odb $macro_libs [list $corner]
# the extraction named the nets so
rename_instance_nets
# Nets that an earlier step made, which the routed extraction does not
# name, are timed as ideal wires until the setup step routes them: placement
# estimates under the extraction stopped repair_timing (EST-0104).
apply_timing_extracted $sdc $out_dir/5_2_route.spef
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
if {$step eq "clock"} {
  file delete $swap_file
}

proc worst_slack {path_delay} {
  set path [lindex [find_timing_paths -path_delay $path_delay -sort_by_slack] 0]
  if {$path eq ""} {
    return "none"
  }
  return [format %.2f [sta::time_sta_ui [$path slack]]]
}

proc report_step {name} {
  global out_dir corner step
  set delay [expr {$step eq "setup" ? "max" : "min"}]
  report_checks -path_delay $delay -group_path_count 5 -digits 2 > $out_dir/$name.rpt
  report_checks -path_delay $delay -slack_max $::swap_margin -group_path_count 1000 -endpoint_path_count 1 \
    -format end >> $out_dir/$name.rpt
  puts "$name: worst [expr {$delay eq "max" ? "setup" : "hold"}] [worst_slack $delay] ps ($corner)"
}
report_step 5_3_eco_${step}_before

proc slower_master {name} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $name -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    return ${stem}R
  }
  return ""
}


# a register: a clocked cell that is not a clock gate
proc is_register {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# hold: swap the launching registers of every endpoint within the margin,
# until no endpoint within it has a register left to swap
proc swap_hold_launchers {} {
  global swap_margin swap_file step
  set swapped 0
  set handle [open $swap_file a]
  for {set round 1} {$round <= 2} {incr round} {
    set count 0
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $swap_margin] {
      # a register's path starts at its output pin, an input's at its port
      set start [sta::sta_to_db_pin [[[$path path] start_path] pin]]
      if {$start eq "NULL" || $start eq ""} continue
      set inst [$start getInst]
      if {![is_register $inst]} continue
      set from [[$inst getMaster] getName]
      set to [slower_master $from]
      if {$to eq ""} continue
      set slack [format %.2f [sta::time_sta_ui [$path slack]]]
      $inst swapMaster [[ord::get_db] findMaster $to]
      puts $handle [join [list $step [$inst getName] $from $to $slack] \t]
      incr count
    }
    incr swapped $count
    if {!$count} break
  }
  close $handle
  puts "eco: $step: $swapped registers swapped to a slower threshold voltage, worst hold now [worst_slack min] ps"
}

# setup: a swapped register whose paths no longer meet setup takes its
# first master back
proc check_swapped_setup {} {
  global swap_file
  if {![file exists $swap_file]} {
    return
  }
  set handle [open $swap_file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set kept 0
  foreach line $lines {
    if {$line eq ""} continue
    lassign [split $line \t] swap_step name from to
    set inst [find_inst_escaped $name]
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      # the database keeps the netlist's escapes; a pattern escapes brackets
      set plain [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
      set pin [get_pins -quiet [string map [list "\[" "\\\[" "\]" "\\\]"] $plain]]
      if {![llength $pin]} {
        error "eco: setup: no pin $plain in the timing graph"
      }
      set path [lindex [find_timing_paths -path_delay max -through $pin -sort_by_slack] 0]
      if {$path eq ""} continue
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst < 0} {
      $inst swapMaster [[ord::get_db] findMaster $from]
      puts "eco: setup: $name back to $from, its setup was [format %.2f $worst] ps; its hold repair is lost"
    } else {
      incr kept
    }
  }
  puts "eco: setup: $kept swapped registers meet setup"
}

# A cell's footprint: its master without the threshold voltage, which the
# swaps above change without moving a pin.
proc footprint {inst} {
  regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} stem
  return $stem
}
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [footprint $inst]
}

# Slew over the limit on the routed wires is repaired in the setup step, at
# SS with a fifth in hand for FF: on port-route-9 a placement buffer (BUFx10)
# drove 106 loads, and sign-off found 39 pins over 0.32 ns at SS and 41 at
# FF, worst 0.377 ns at FF (port-signoff-11), where the routing stage's
# repair on the global route had seen none.
set slew_margin 20

# Margins against sign-off's own extraction and port references, which on
# port-route-12 read 29 ps worse setup at SS on the configuration inputs
# (cfg_wr_addr through three hold buffers), 2.7 ps worse output hold at FF
# (tx_data against tx_clk_out) and 7.1 ps more clock-pin slew at TT
# (64.7 ps against 57.5 on the 68 link registers of tx_clk_link, limit 60)
# than the flow's sessions did.
set setup_margin 30
set hold_margin 5
set clock_slew_limit 50.0

# clock: the driver of a clock net whose register clock pins pass the limit
# takes the next drive strength of its buffer family
set clock_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
proc upsize_clock_drivers {} {
  global clock_sizes clock_slew_limit
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $clock_slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set sized 0
  dict for {name inst} $drivers {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF[^_]+)_ASAP7_75t_(L|R|SL)$} $master -> size vt]} {
      puts "eco: clock: $name ($master) is not a buffer and keeps its size"
      continue
    }
    set index [lsearch -exact $clock_sizes $size]
    if {$index < 0 || $index == [llength $clock_sizes] - 1} {
      puts "eco: clock: $name ($master) has no larger size"
      continue
    }
    set to [lindex $clock_sizes [expr {$index + 1}]]_ASAP7_75t_$vt
    $inst swapMaster [[ord::get_db] findMaster $to]
    puts "eco: clock: $name $master to $to"
    incr sized
  }
  return $sized
}

# clock: a net of more than split_sinks registers whose clock pins pass the
# limit is split in two by position along its longer spread, each half on a
# buffer of the driver's master at the half's centre, both fed from the
# driver's input net. On port-route-12 BUFx16f in place of BUFx12f took
# 0.4 ps off tx_clk_link's 64.6 ps on its 68 link registers: the wire along
# the edge, not the drive, sets that slew. The forwarded clock's gate stays
# in the half on its side of the split, so that it leaves with its data.
set split_sinks 32
set moved_clock_buffers {}
proc split_clock_nets {} {
  global clock_slew_limit split_sinks moved_clock_buffers block
  set nets {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $clock_slew_limit} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict set nets [$net getName] $net
  }
  set split 0
  dict for {name net} $nets {
    set sinks [input_iterms $net]
    set registers [lsearch -all -inline -not -glob [lmap iterm $sinks {[[$iterm getInst] getMaster] getName}] ICG*]
    if {[llength $registers] <= $split_sinks} continue
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master]} {
      puts "eco: clock: $name is driven by $master, not a buffer, and is not split"
      continue
    }
    set points {}
    foreach iterm $sinks {
      lappend points [list $iterm {*}[iterm_center_xy $iterm]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    set first [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
    set second [lmap point [lrange $points $half end] {lindex $point 0}]
    set input [[$driver findITerm A] getNet]
    # The driver keeps the first half on a net of a new name and moves to
    # its centre; the second half gets a new buffer. Under new names both
    # halves take no parasitics from the routed extraction, whose net held
    # all the pins, and both are ideal wires until they are routed again
    # (with the whole net's wire on the half with the forwarded clock's
    # gate, the next steps read that clock 25 ps late against its data).
    foreach iterm $second {
      $iterm disconnect
    }
    [$driver findITerm Y] disconnect
    set first_net [odb::dbNet_create $block ${name}_a]
    $first_net setSigType CLOCK
    [$driver findITerm Y] connect $first_net
    foreach iterm $first {
      $iterm disconnect
      $iterm connect $first_net
    }
    odb::dbNet_destroy $net
    lassign [iterms_center $first] x y
    $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] [expr {$y - [[$driver getMaster] getHeight] / 2}]
    lappend moved_clock_buffers $driver
    set buffer [add_clock_buffer $block ${name}_b $master $input {} [iterms_center $second]]
    foreach iterm $second {
      $iterm connect [[$buffer findITerm Y] getNet]
    }
    puts "eco: clock: $name split, [llength $first] pins on [$driver getName] and [llength $second] on [$buffer getName] ($master)"
    incr split
  }
  return $split
}

proc iterm_center_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [inst_center [$iterm getInst]]
  }
  return [list $x $y]
}

proc clock_pins_over_limit {} {
  global clock_slew_limit
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $clock_slew_limit} {
      incr count
    }
  }
  return $count
}

if {$step eq "clock"} {
  source flow/lib/clock.tcl
  set over [clock_pins_over_limit]
  puts "eco: clock: $over register clock pins over $clock_slew_limit ps at $corner"
  set need_cells [expr {$over > 0}]
} elseif {$step eq "setup"} {
  check_swapped_setup
  set slew_misses [sta::max_slew_violation_count]
  puts "eco: setup: $slew_misses pins over their slew limit at $corner"
  set need_cells [expr {$slew_misses > 0 || ([worst_slack max] ne "none" && [worst_slack max] < $setup_margin)}]
} else {
  swap_hold_launchers
  set margin [expr {$step eq "hold" ? $hold_margin : 0}]
  set need_cells [expr {[worst_slack min] ne "none" && [worst_slack min] < $margin}]
}

# Buffers and sizing only for what is left: the fillers make room, and every
# other cell is locked while the new ones are placed.
if {$need_cells} {
  remove_fillers
  global_route -start_incremental
  switch $step {
    clock {
      # A split net has no parasitics until it is routed again, so the
      # upsizing after the split judges the other nets alone.
      split_clock_nets
      upsize_clock_drivers
    }
    shift {
      repair_timing -hold -hold_margin 0 -setup_margin 0 -max_buffer_percent 1
    }
    hold {
      unset_case_analysis [get_ports scan_en]
      repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 1
      set_case_analysis 0 [get_ports scan_en]
    }
    setup {
      repair_design -slew_margin $slew_margin
      puts "eco: setup: [sta::max_slew_violation_count] pins over their slew limit after repair_design"
      # the hold step's buffers stay: removing them would undo hold at FF
      repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp -skip_buffer_removal
    }
  }

  set placed {}
  foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && [dict get $existing [$inst getName]] eq [footprint $inst]
        && [$inst getPlacementStatus] eq "PLACED" && $inst ni $moved_clock_buffers} {
      $inst setPlacementStatus LOCKED
      lappend placed $inst
    }
  }
  detailed_placement
  foreach inst $placed {
    $inst setPlacementStatus PLACED
  }
}

# the nets of new and resized cells lose their wires; a cell that kept its
# footprint keeps its pins and its wires
proc add_inst_nets {changed inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
  return $changed
}

set added {}
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $existing [$inst getName]]} {
    lappend added $inst
  } elseif {[dict get $existing [$inst getName]] ne [footprint $inst]} {
    lappend added $inst
    incr resized
  } elseif {$inst in $moved_clock_buffers} {
    lappend added $inst
  }
}
puts "eco: $step: $resized cells resized to another footprint"
set changed {}
foreach inst $added {
  set changed [add_inst_nets $changed $inst]
}

# The router loses the access points of pins beside the new cells
# (DRT-1231) even on nets that were not edited, so the nets of every cell
# within a row of a new cell are routed again too.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round(0.27 * $dbu)}]
set bin [expr {2 * $dbu}]
set neighbours {}
if {[llength $added]} {
  set bins {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} continue
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend bins $x,$y $inst
      }
    }
  }
  foreach inst $added {
    set box [$inst getBBox]
    set x_min [expr {[$box xMin] - $halo}]
    set y_min [expr {[$box yMin] - $halo}]
    set x_max [expr {[$box xMax] + $halo}]
    set y_max [expr {[$box yMax] + $halo}]
    for {set x [expr {$x_min / $bin}]} {$x <= $x_max / $bin} {incr x} {
      for {set y [expr {$y_min / $bin}]} {$y <= $y_max / $bin} {incr y} {
        if {![dict exists $bins $x,$y]} continue
        foreach neighbour [dict get $bins $x,$y] {
          set other [$neighbour getBBox]
          if {[$other xMax] >= $x_min && [$other xMin] <= $x_max && [$other yMax] >= $y_min && [$other yMin] <= $y_max} {
            dict set neighbours [$neighbour getName] $neighbour
          }
        }
      }
    }
  }
}
dict for {name neighbour} $neighbours {
  set changed [add_inst_nets $changed $neighbour]
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $step: [llength $added] cells added, [dict size $neighbours] cells beside them, [dict size $changed] nets to reroute"
if {$need_cells} {
  global_route -end_incremental
}
report_step 5_3_eco_$step

if {$step ne "setup"} {
  write_db $out_dir/5_3_eco_$step.odb
  exit
}

# Routing, only where a session left nets without wires
set fillers 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    incr fillers
  }
}
if {!$fillers} {
  set fill_cells {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $fill_cells
  global_connect
}
check_placement -verbose

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets without wires"

# A pin that still has no access point stops the router. Its net and the
# nets of the cells beside it lose their wires as well, and routing starts
# again, three times at most. In port-route-7 a scan flop's SE pin, beside
# none of the ECO's cells, lost its access this way.
for {set attempt 1} {$unrouted} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -droute_end_iter 10 -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} "$text\n$message"]
  if {$attempt >= 3 || ![llength $pins]} {
    error "eco: detailed routing stopped: $message"
  }
  foreach {match pin} $pins {
    # The router prints the name as the database holds it, brackets escaped;
    # an unescaped name is tried too.
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin]]
    }
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
      error "eco: no net at $pin"
    }
    # The pin's own net and the nets of every cell within a row of it lose
    # their wires, since a neighbour's wire can take the pin's last access.
    set box [[$iterm getInst] getBBox]
    set x_min [expr {[$box xMin] - $halo}]
    set y_min [expr {[$box yMin] - $halo}]
    set x_max [expr {[$box xMax] + $halo}]
    set y_max [expr {[$box yMax] + $halo}]
    set nets [dict create [$net getName] $net]
    foreach other [$block getInsts] {
      if {[$other isFixed]} continue
      set ob [$other getBBox]
      if {[$ob xMax] >= $x_min && [$ob xMin] <= $x_max && [$ob yMax] >= $y_min && [$ob yMin] <= $y_max} {
        set nets [add_inst_nets $nets $other]
      }
    }
    dict for {name other_net} $nets {
      if {[set wire [$other_net getWire]] ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "eco: $pin has no access point, [$net getName] and [expr {[dict size $nets] - 1}] nets beside it are routed again"
  }
}
write_db $out_dir/5_3_eco.odb
