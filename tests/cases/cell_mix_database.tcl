# DEF=tests/cases/cell_mix_over_limits.def OUT=build/cases/over_limits.odb openroad -exit -no_init tests/cases/cell_mix_database.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_def $::env(DEF)
write_db $::env(OUT)
