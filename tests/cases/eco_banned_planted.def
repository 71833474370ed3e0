VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_banned_planted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_planted_aoi AOI221xp5_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - u_slvt_buffer BUFx2_ASAP7_75t_SL + PLACED ( 1080 2160 ) FS ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
END COMPONENTS
END DESIGN
