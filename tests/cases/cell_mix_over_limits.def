VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_over_limits ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 12 ;
- hold1 HB1xp67_ASAP7_75t_SL ;
- hold2 BUFx2_ASAP7_75t_SL ;
- eco_hold_0 BUFx2_ASAP7_75t_SL ;
- clkbuf_0_core_clk BUFx4_ASAP7_75t_R ;
- hold_state_reg DFFHQNx1_ASAP7_75t_R ;
- u_inverter INVx1_ASAP7_75t_R ;
- u_nand NAND2xp5_ASAP7_75t_R ;
- u_flop DFFHQNx1_ASAP7_75t_R ;
- TAP_0 TAPCELL_ASAP7_75t_R ;
- FILLER_0 FILLER_ASAP7_75t_R ;
- DECAP_0 DECAPx1_ASAP7_75t_R ;
- u_ram fakeram7_256x32 ;
END COMPONENTS
END DESIGN
