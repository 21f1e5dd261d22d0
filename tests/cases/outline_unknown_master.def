VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spm_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12960 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + PLACED ( 1296 1080 ) N ;
    - u_memory fakeram_256x128_old + FIXED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
