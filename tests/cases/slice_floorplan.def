VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN asc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 143424 133920 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2576 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 131490 FS DO 2576 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
- u_bank0/u_ram/u_ram fakeram_256x64 + FIXED ( 85860 25920 ) FN + HALO 2000 2000 2000 2000 ;
- u_bank1/u_ram/u_ram fakeram_256x64 + FIXED ( 85860 69120 ) FN + HALO 2000 2000 2000 2000 ;
- u_bank2/u_ram/u_ram fakeram_256x64 + FIXED ( 114534 25920 ) N + HALO 2000 2000 2000 2000 ;
- u_bank3/u_ram/u_ram fakeram_256x64 + FIXED ( 114534 69120 ) N + HALO 2000 2000 2000 2000 ;
- u_rewriter/u_rbuf_hi/u_ram fakeram7_64x256 + FIXED ( 30564 49680 ) N + HALO 2000 2000 2000 2000 ;
- u_rewriter/u_rbuf_lo/u_ram fakeram7_64x256 + FIXED ( 30564 2160 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS

END DESIGN
