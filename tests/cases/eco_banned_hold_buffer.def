VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_banned_hold_buffer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_planted_delay HB1xp67_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_buffer BUFx2_ASAP7_75t_SL + PLACED ( 1080 2160 ) FS ;
END COMPONENTS
END DESIGN
