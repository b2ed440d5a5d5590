VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN asc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 17 ;
- u_a INVx1_ASAP7_75t_L ;
- u_b BUFx2_ASAP7_75t_L ;
- u_c NAND2xp5_ASAP7_75t_L ;
- u_d SDFHx1_ASAP7_75t_L ;
- u_e SDFHx1_ASAP7_75t_L ;
- u_f ICGx1_ASAP7_75t_L ;
- u_g INVx2_ASAP7_75t_SL ;
- u_h NAND2xp5_ASAP7_75t_SL ;
- u_i AO21x1_ASAP7_75t_SL ;
- u_j BUFx4f_ASAP7_75t_SL ;
- fill_0 FILLERxp5_ASAP7_75t_L ;
- fill_1 FILLERxp5_ASAP7_75t_L ;
- fill_2 DECAPx1_ASAP7_75t_L ;
- fill_3 DECAPx2_ASAP7_75t_L ;
- fill_4 FILLERxp5_ASAP7_75t_L ;
- tap_0 TAPCELL_ASAP7_75t_L ;
- tap_1 TAPCELL_ASAP7_75t_L ;
END COMPONENTS

END DESIGN
