source flow/tile/setup.tcl
source flow/lib/pins.tcl

load_stage $out_dir/2_scan.odb $macro_libs
apply_timing $func_sdc
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Every regfile's write mask is tied high. One tie-high cell per macro drives
# all of its tied pins, which lie along the macro's pin edge. It is the RVT
# cell, because repair_tie_fanout below splits every net of the LVT cell that
# synthesis used, one cell per load.
set block [ord::get_db_block]
set synth_tie [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]
set tie_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
set macro_ties 0
foreach tie [$block getInsts] {
  if {[$tie getMaster] ne $synth_tie} continue
  set net [[$tie findITerm H] getNet]
  if {$net eq "NULL"} continue
  set by_macro {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $tie} continue
    set macro [$iterm getInst]
    if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} continue
    dict lappend by_macro [$macro getName] $iterm
  }
  dict for {name iterms} $by_macro {
    regsub -all {[^A-Za-z0-9_]} $name _ tag
    set cell [odb::dbInst_create $block $tie_master tie_hi_$tag]
    set tied [odb::dbNet_create $block tie_hi_$tag]
    [$cell findITerm H] connect $tied
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tied
    }
    incr macro_ties
  }
}
puts "place: $macro_ties tie-high cells, one per regfile"
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
# One tie-low cell drove every constant zero of the tile across the whole
# die, the partitions' cfg_port_id and cfg_rsp_status bits and the macros'
# unused inputs among them: 21.9 ns of slew at 46 partition pins once the
# partition views limit their inputs (tile-signoff-6). Each partition and
# macro gets a tie-low cell of its own for its tied pins, as each regfile
# gets a tie-high cell. The scan flops' scan inputs stay on the synthesis
# cell, since chain stitching connects them after placement (split one cell
# per load, they took 4,017 cells).
set synth_tie_lo [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie_lo_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
set block_ties 0
foreach tie [$block getInsts] {
  if {[$tie getMaster] ne $synth_tie_lo} continue
  set net [[$tie findITerm L] getNet]
  if {$net eq "NULL"} continue
  set by_block {}
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $tie || ![[$load getMaster] isBlock]} continue
    dict lappend by_block [$load getName] $iterm
  }
  dict for {name iterms} $by_block {
    regsub -all {[^A-Za-z0-9_]} $name _ tag
    set cell [odb::dbInst_create $block $tie_lo_master tie_lo_$tag]
    set tied [odb::dbNet_create $block tie_lo_$tag]
    [$cell findITerm L] connect $tied
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tied
    }
    incr block_ties
  }
}
if {$block_ties == 0} {
  error "place: no partition or macro pin on a tie-low cell"
}
puts "place: $block_ties tie-low cells, one per partition or macro with tied pins"
buffer_ports
buffer_switching_ports $port_buffer

global_placement -timing_driven -density $place_density

write_db $out_dir/3_1_gpl.odb
