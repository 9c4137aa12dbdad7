source flow/tile/setup.tcl
source flow/lib/pins.tcl

read_lefs $macro_lefs
read_libraries $macro_libs
read_verilog $out_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# macros by master and name
proc macros_of {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp $pattern [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}
set partitions [macros_of port_partition {^u_port(\d)$}]
set link_rams [macros_of fakeregfile_128x64 {^u_queue_manager\.u_link(\d)\.}]
set free_rams [macros_of fakeram7_256x32 {^u_free_list\.u_ram(\d)\.}]
set bank_rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[regexp {^u_bank(\d)\.u_ram(\d)\.} [$inst getName] -> bank depth]} {
    dict set bank_rams $bank $depth $inst
  }
}
if {[dict size $partitions] != 8 || [dict size $link_rams] != 4 || [dict size $free_rams] != 2 || [dict size $bank_rams] != 8} {
  error "floorplan: expected 8 partitions, 4 link, 2 free-list and 32 bank macros"
}

# outline
# Columns sit on the 0.432 um grid shared by sites and M5 tracks, so the
# partitions' pins land on the top's tracks. Macro rows sit on the M4 pitch,
# which puts the macros' pins on tracks.
lassign [master_size port_partition] port_width port_height
lassign [master_size fakeregfile_128x64] ram_width ram_height
lassign [master_size fakeram7_256x32] - free_height
set channel_width [expr {floor($channel / 0.432) * 0.432}]
set die_width [snap [expr {2 * $edge_margin + 4 * $port_width + 3 * $channel_width}] 0.432]
set south_row_y [snap [expr {$edge_margin + $port_height + $partition_halo + $macro_halo}] 0.048]
set north_row_y [snap [expr {$south_row_y + $ram_height + $macro_gap}] 0.048]
set north_port_y [snap [expr {$north_row_y + $ram_height + $macro_halo + $partition_halo}] 0.27]
set die_height [expr {$north_port_y + $port_height + $edge_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin $link_edge_margin [expr {$die_width - $edge_margin}] [expr {$die_height - $link_edge_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# partitions: north row R0, south row mirrored so that link pins face south
for {set n 0} {$n < 4} {incr n} {
  set x [expr {$edge_margin + $n * ($port_width + $channel_width)}]
  place_macro -macro_name [[dict get $partitions $n] getName] -location [list $x $north_port_y] -orientation R0 -exact
  place_macro -macro_name [[dict get $partitions [expr {$n + 4}]] getName] -location [list $x $edge_margin] -orientation MX -exact
}

# macro rows
# A pair is two macros facing across their pin channel (MY, channel, R0). The
# north row runs link pair, banks 0 to 3 west to east; the south row runs link
# pair, banks 7 to 4, so the address ring closes at both ends.
set pair_width [expr {2 * $ram_width + $pin_channel}]
set free_x [snap [expr {$edge_margin + $config_width}] 0.432]
set row_x [snap [expr {$free_x + $pair_width + 4 * $macro_halo}] 0.432]
# The pairs stand $pair_gap apart, and what the row's even spacing leaves
# over opens a channel free of macros after the first $centre_channel_after
# pairs (the link pair counted), where the crossbar's logic gathers: with the
# pairs spread evenly, the crossbar lay over the two macro columns next to
# the band's centre, where only M6 carries horizontal wires (runs
# tile-place-5 and tile-place-6).
set even_step [expr {floor((($die_width - $edge_margin - $row_x) - $pair_width) / 8 / 0.432) * 0.432}]
set pair_step [expr {ceil(($pair_width + $pair_gap) / 0.432) * 0.432}]
if {$pair_gap < 2 * $macro_halo || $even_step < $pair_step} {
  error "floorplan: nine macro pairs do not fit in a row"
}
set channel_extra [expr {8 * ($even_step - $pair_step)}]
proc pair_x {index} {
  global row_x pair_step channel_extra centre_channel_after
  set x [expr {$row_x + $index * $pair_step}]
  if {$index >= $centre_channel_after} {
    set x [expr {$x + $channel_extra}]
  }
  return $x
}
puts [format "floorplan: macro pairs %.3f um apart, a %.2f um channel after pair %d" \
  [expr {$pair_step - $pair_width}] [expr {$pair_step - $pair_width + $channel_extra}] [expr {$centre_channel_after - 1}]]
proc place_pair {west east x y} {
  global ram_width pin_channel
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $ram_width + $pin_channel}] $y] -orientation R0
}
place_pair [dict get $link_rams 0] [dict get $link_rams 1] $row_x $north_row_y
place_pair [dict get $link_rams 2] [dict get $link_rams 3] $row_x $south_row_y
for {set bank 0} {$bank < 4} {incr bank} {
  foreach {row_y row_bank} [list $north_row_y $bank $south_row_y [expr {7 - $bank}]] {
    set x [pair_x [expr {2 * $bank + 1}]]
    place_pair [dict get $bank_rams $row_bank 0] [dict get $bank_rams $row_bank 1] $x $row_y
    set x [pair_x [expr {2 * $bank + 2}]]
    place_pair [dict get $bank_rams $row_bank 2] [dict get $bank_rams $row_bank 3] $x $row_y
  }
}

# The free-list macros are taller than a macro row, so they stand as one pair
# across the band at the west end, where no crossbar needs the gap.
set free_y [snap [expr {($die_height - $free_height) / 2}] 0.048]
place_pair [dict get $free_rams 0] [dict get $free_rams 1] $free_x $free_y

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# link pins straight above or below their partition's pins
foreach {n} {0 1 2 3 4 5 6 7} {
  set inst [dict get $partitions $n]
  set edge [expr {$n < 4 ? "north" : "south"}]
  set y [expr {$n < 4 ? $die_height : 0.0}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$block findBTerm p${n}_$pin] eq "NULL"} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name p${n}_$pin -layer $pin_layer_vertical -location [list $x $y] \
      -pin_size [pin_size $edge] -force_to_die_boundary -placed_status
  }
}

# clock, reset and test pins on the west edge, core_clk in the middle
set middle [expr {$die_height / 2}]
place_pin_row [bus_pins scan_in* scan_out*] west [expr {$middle + 6.0}] [expr {$die_height - $edge_margin}] $pin_layer_horizontal
place_pin_row [bus_pins tx_clk core_rst_n core_clk tx_rst_n test_mode scan_en] west [expr {$middle - 6.0}] [expr {$middle + 6.0}] $pin_layer_horizontal

foreach bterm [$block getBTerms] {
  if {[$bterm getBPins] eq ""} {
    error "pins: [$bterm getName] is not in any pin group"
  }
}

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $out_dir/2_floorplan.odb
