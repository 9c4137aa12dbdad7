VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix_no_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 3 ;
- TAP_0 TAPCELL_ASAP7_75t_R ;
- FILLER_0 FILLER_ASAP7_75t_R ;
- u_ram fakeram7_256x32 ;
END COMPONENTS
END DESIGN
