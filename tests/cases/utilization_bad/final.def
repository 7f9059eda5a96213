VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1134 1080 ) N ;
    - u_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 1458 1080 ) N ;
    - u_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 1782 1080 ) N ;
    - u_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 1134 1350 ) FS ;
    - u_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 1458 1350 ) FS ;
    - u_inverter_0 INVx1_ASAP7_75t_R + PLACED ( 1782 1350 ) FS ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 1998 1350 ) FS ;
END COMPONENTS
END DESIGN
