VERSION 5.8 ;
DESIGN sou_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_cell0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_cell1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_cell2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - u_cell3 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
    - u_cell4 INVx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - spare_000_inv0 INVx1_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - u_cell6 INVx1_ASAP7_75t_SL + PLACED ( 1080 1890 ) N ;
END COMPONENTS
END DESIGN
