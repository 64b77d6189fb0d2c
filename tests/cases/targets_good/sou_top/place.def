VERSION 5.8 ;
DESIGN sou_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_slice0 sou_slice + FIXED ( 2000 2000 ) N ;
    - u_slice1 sou_slice + FIXED ( 32800 2000 ) N ;
    - u_merge INVx1_ASAP7_75t_R + PLACED ( 50000 1080 ) N ;
    - spare_000_inv0 INVx1_ASAP7_75t_R + PLACED ( 50000 1350 ) N ;
END COMPONENTS
END DESIGN
