source flow/port/setup.tcl

# ECO on the routed partition, against the routed parasitics
set ::clock_tree_built 1
load_stage $out_dir/5_2_route.odb $macro_libs
apply_timing $func_sdc
read_spef $out_dir/5_2_route.spef
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
report_timing_summary 5_3_eco_before

# The tree builder balanced the tx_clk_out pin like a register and put 13
# delay buffers ahead of it, so the forwarded clock left 72 ps after the link
# data at FF and sign-off's output hold missed by 82 ps. Its buffer is taken
# back to the tree ahead of the delay chain, and the chain is removed.
proc driver_inst {net} {
  set output [$net getFirstOutput]
  return [expr {$output eq "NULL" ? "" : [$output getInst]}]
}
set chain {}
set inst [driver_inst [[$block findBTerm tx_clk_out] getNet]]
while {$inst ne "" && [string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_* [$inst getName]]} {
  lappend chain $inst
  set inst [driver_inst [[$inst findITerm A] getNet]]
}
set delay_chain [lmap inst $chain {expr {[string match delaybuf_* [$inst getName]] ? $inst : [continue]}}]
set keep [lindex [lmap inst $chain {expr {[string match delaybuf_* [$inst getName]] ? [continue] : $inst}}] end]
if {![llength $delay_chain] || $keep eq ""} {
  error "eco: no delay chain ahead of tx_clk_out"
}
set source [[[lindex $delay_chain end] findITerm A] getNet]
set removed_nets {}
foreach inst $delay_chain {
  lappend removed_nets [[$inst findITerm Y] getNet]
}
[$keep findITerm A] disconnect
[$keep findITerm A] connect $source
foreach inst $delay_chain {
  odb::dbInst_destroy $inst
}
foreach net $removed_nets {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "eco: tx_clk_out taken from [$source getName], [llength $delay_chain] delay buffers removed"

# Hold repair on the routed design, with the fillers out of the way. Only the
# new buffers move: every other cell is locked while they are placed, and the
# nets that gained or lost a pin lose their wires so that the router redoes
# them.
remove_fillers
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 2
set_case_analysis 0 [get_ports scan_en]

set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

set changed [dict create [$source getName] $source]
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
# The router found no access point on this pin after the edits (DRT-1231),
# on a net that was not touched, so its net is routed again too.
foreach pin {u_transmit.u_fifo.g_entry\[25\].word\[16\]$_DFF_P_/SE} {
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
  dict set changed [[$iterm getNet] getName] [$iterm getNet]
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $existing]}] cells added, [dict size $changed] nets to reroute"
global_route -end_incremental

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -droute_end_iter 10 -verbose 1
write_db $out_dir/5_3_eco.odb
