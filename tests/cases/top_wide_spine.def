VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN asc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 440000 388800 ) ;

COMPONENTS 8 ;
- u_slice0 asc_slice + FIXED ( 10368 43200 ) N ;
- u_slice1 asc_slice + FIXED ( 10368 216000 ) N ;
- u_slice2 asc_slice + FIXED ( 258560 43200 ) FN ;
- u_slice3 asc_slice + FIXED ( 258560 216000 ) FN ;
- u_spine_a BUFx2_ASAP7_75t_L ;
- u_spine_b SDFHx1_ASAP7_75t_L ;
- u_spine_c NOR2xp33_ASAP7_75t_L ;
- u_spine_d NAND2xp5_ASAP7_75t_SL ;
END COMPONENTS

END DESIGN
