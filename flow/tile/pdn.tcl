source flow/tile/setup.tcl

read_db $out_dir/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: rails on M1 and M2, M5 straps, M6 and M7 mesh
# The M6 pitch is twice the kit's 5.4 um, so that the crossbar buses that run
# east-west over the band and the partitions keep about 94% of M6.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
# M7 at half the M6 pitch: with M7 at 10.8 um, tile-signoff-4 read 2.357% of
# static drop on VDD at the SRAM band's east end (u_bank3.u_ram3, the last
# VDD strap 4 um west of it) and 1.5 to 1.8% at the macros with no VDD strap
# over them, each regfile drawing about 7.3 mW, against 1.5%; 1.2% where a
# strap crossed the macro. M7 carried 11% of the global route's wires.
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6-M7 via array breaks the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: M5 straps across their M4 supply pins
# The grid takes no halo. The rows are already cut around each macro, and a
# halo here stopped the core straps short of the rows between a partition and
# the macro row above its channel, which pdngen then could not repair.
define_pdn_grid -name rams -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram7_256x32}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

# partitions: their M5 supply pins meet the M6 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells port_partition
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

write_db $out_dir/2_pdn.odb
