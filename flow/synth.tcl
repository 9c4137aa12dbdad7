yosys -import
package require json

set level $::env(LEVEL)
set out_dir build/$level
set lib_dir build/flow/lib
file mkdir $out_dir

set handle [open designs/$level.json]
set design [json::json2dict [read $handle]]
close $handle
set top [dict get $design top]

# libraries
# LVT at SS maps the logic. The RVT sequential library only supplies the
# ICGx1_ASAP7_75t_R that clock_gate instantiates, so it is read as a black box.
set map_libs {}
foreach family {AO INVBUF OA SIMPLE} {
  lappend map_libs {*}[glob $lib_dir/asap7sc7p5t_${family}_LVT_SS_*.lib]
}
set dff_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib]
set box_libs [concat [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_*.lib] \
  $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_256x32.lib]
foreach lib [concat $map_libs $dff_lib $box_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN
set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use -dont_use $cell
}

# elaboration
set slang_args [list --top $top --ignore-assertions]
if {$level eq "tile"} {
  lappend slang_args --blackboxed-module port_partition
}
if {$level eq "port" && [info exists ::env(RX_FIFO_DEPTH)] && $::env(RX_FIFO_DEPTH) ne ""} {
  lappend slang_args -G RX_FIFO_DEPTH=$::env(RX_FIFO_DEPTH)
}
read_slang {*}$slang_args {*}[dict get $design files]
setattr -unset init
hierarchy -check -top $top
# the netlist readers downstream take no parameters on a hardened block
if {$level eq "tile"} {
  setparam -unset RX_FIFO_DEPTH t:port_partition
}

# In the partition, register arrays become one register per word here, as
# the RTL names them, rather than a memory that synthesis sizes up to a power
# of two. Registers are then kept apart and unrecoded, so that each register
# of the RTL keeps its own partner in the netlist for the equivalence proofs
# (run port-signoff-3: 756 registers differed).
# The tile's registers merge and recode as synthesis chooses: its rtl check
# passed so in tile-signoff-1, and with the partition's setting the placed
# tile left 3,082 global-routing overflow against 1,283 at the same
# floorplan and density (run tile-place-7).
set synth_args {}
if {$level eq "port"} {
  memory_collect
  memory_map
  setattr -set keep 1 t:$*ff*
  lappend synth_args -nofsm
}

# generic synthesis
synth -top $top -flatten -noabc {*}$synth_args
opt_clean -purge
tee -o $out_dir/synth_depth.rpt ltp -noff
splitnets
yosys rename -wire t:*DFF*

# mapping
# abc gets the combinational libraries only: its &nf mapper stopped with
# the sequential library in the merged set
dfflibmap -liberty $dff_lib {*}$dont_use
opt

set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set abc_libs {}
foreach lib $map_libs {
  lappend abc_libs -liberty $lib
}
# The CRC steps come out of elaboration as long mux and XOR chains. Two
# rounds of SOP balancing (&if -g) cut that depth where the default delay
# script left it, for about 7% more area.
set abc_script "+strash;&get,-n;&st;&dch;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&st;&syn2;&if,-g,-K,6;&synch2;&nf;&put;buffer,-c;topo;stime,-c;upsize,-c;dnsize,-c"
abc -script $abc_script {*}$abc_libs {*}$dont_use -constr $constraint_file
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $out_dir/synth_check.rpt check -assert -mapped
set stat_libs {}
foreach lib [concat $map_libs $dff_lib $box_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out_dir/synth_stat.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
