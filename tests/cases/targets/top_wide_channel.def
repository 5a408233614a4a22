VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crieff_rbc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 794772 132840 ) ;
ROW ROW_0 asap7sc7p5t 334044 810 N DO 2346 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 334044 1080 FS DO 2346 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank0 rbc_bank + FIXED ( 0 0 ) N ;
    - u_bank1 rbc_bank + FIXED ( 170010 0 ) N ;
    - u_bank2 rbc_bank + FIXED ( 470718 0 ) FN ;
    - u_bank3 rbc_bank + FIXED ( 637740 0 ) FN ;
    - repeater_0 BUFx2_ASAP7_75t_R + PLACED ( 160002 810 ) N ;
END COMPONENTS
END DESIGN
