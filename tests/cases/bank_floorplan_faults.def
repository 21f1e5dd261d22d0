VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spm_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 177160 247160 ) ;

COMPONENTS 14 ;
    - u_data0 fakeram_256x128 + FIXED ( 1080 1080 ) N ;
    - u_data1 fakeram_256x128 + FIXED ( 27800 1080 ) N ;
    - u_data2 fakeram_256x128 + FIXED ( 132580 1080 ) N ;
    - u_data3 fakeram_256x128 + FIXED ( 159300 1080 ) N ;
    - u_data4 fakeram_256x128 + FIXED ( 1080 85080 ) N ;
    - u_data5 fakeram_256x128 + FIXED ( 27800 85080 ) N ;
    - u_data6 fakeram_256x128 + FIXED ( 132580 85080 ) N ;
    - u_data7 fakeram_256x128 + FIXED ( 159300 85080 ) N ;
    - u_state0 fakeram7_256x32 + FIXED ( 58590 45360 ) FN ;
    - u_state1 fakeram7_256x32 + FIXED ( 76950 45360 ) N ;
    - u_ftag fakeram7_128x64 + FIXED ( 50230 87360 ) FN ;
    - u_rtag fakeram7_64x256 + FIXED ( 76950 87360 ) N ;
    - plain_q DFFHQNx1_ASAP7_75t_L + PLACED ( 90000 200000 ) N ;
    - stray_q SDFHx1_ASAP7_75t_L + PLACED ( 18000 20000 ) N ;
END COMPONENTS

PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + FIXED ( 42 149340 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + FIXED ( 42 120000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -24 ) ( 24 24 ) + FIXED ( 42 110000 ) N ;
    - xb_req_valid + NET xb_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -24 -24 ) ( 24 24 ) + FIXED ( 150000 247100 ) N ;
    - mu_req_valid + NET mu_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M7 ( -24 -24 ) ( 24 24 ) + FIXED ( 20000 247100 ) N ;
END PINS

NETS 3 ;
    - clk ( PIN clk ) ( stray_q CLK ) ( plain_q CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( stray_q D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( stray_q QN ) + USE SIGNAL ;
END NETS

END DESIGN
