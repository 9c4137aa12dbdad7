# bad input for scripts/check_floorplan.tcl: one scan flop's SI taken off its
# chain and tied to the chain's input instead
# usage: IN=build/port/3_place.odb OUT=build/cases/broken_chain.odb openroad -exit -no_init tests/cases/floorplan_broken_chain.tcl
read_db $::env(IN)
set block [ord::get_db_block]
set input [[$block findBTerm {scan_in[2]}] getNet]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match *u_transmit.snapshot_word* [$inst getName]]} {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $input
    break
  }
}
write_db $::env(OUT)
