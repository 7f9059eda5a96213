VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ddc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 111240 ) ;
TRACKS Y 12 DO 2317 STEP 48 LAYER M4 ;
COMPONENTS 10 ;
    - u_cov fakeram_256x128 + FIXED ( 1080 26160 ) FN ;
    - u_cap fakeram_256x64 + FIXED ( 100008 20016 ) W ;
    - u_kernel fakeram7_64x256 + FIXED ( 20034 63360 ) N ;
    - u_bound fakeram7_64x256 + FIXED ( 151038 63360 ) N ;
    - f0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 30240 ) N ;
    - f1 SDFHx1_ASAP7_75t_R + PLACED ( 62000 30240 ) N ;
    - f2 SDFHx1_ASAP7_75t_R + PLACED ( 190000 30240 ) N ;
    - f3 SDFHx1_ASAP7_75t_R + PLACED ( 192000 30240 ) N ;
    - f4 SDFHx1_ASAP7_75t_R + PLACED ( 64000 30240 ) N ;
    - b0 BUFx2_ASAP7_75t_R + PLACED ( 150000 70200 ) N ;
END COMPONENTS
PINS 10 ;
    - cap_valid + NET cap_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10020 42 ) N ;
    - cov_valid + NET cov_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20004 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30012 42 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150012 111198 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 180012 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 200004 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 201012 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 202020 42 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 203004 42 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -42 ) ( 12 42 )
        + FIXED ( 204012 42 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( f0 CLK ) ( f1 CLK ) ( f4 CLK ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( f2 CLK ) ( f3 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( f0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( f0 SI ) + USE SIGNAL ;
    - chain_0_1 ( f0 QN ) ( f1 SI ) ( f2 D ) + USE SIGNAL ;
    - chain_0_2 ( f1 QN ) ( f3 SI ) + USE SIGNAL ;
    - chain_0_3 ( f3 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( f2 SI ) + USE SIGNAL ;
    - chain_15_1 ( f2 QN ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - cov_valid ( PIN cov_valid ) ( f1 D ) ( u_kernel ce_in ) + USE SIGNAL ;
    - cap_valid ( PIN cap_valid ) ( f0 D ) ( b0 A ) + USE SIGNAL ;
    - res_valid ( b0 Y ) ( PIN res_valid ) ( u_bound ce_in ) + USE SIGNAL
      + ROUTED M8 ( 150000 70300 ) ( 150000 111198 ) ;
END NETS
END DESIGN
