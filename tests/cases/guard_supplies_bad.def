VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dte_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 282420 191160 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 5150 BY 1 STEP 54 0 ;
ROW ROW_691 asap7sc7p5t 2160 188730 N DO 5150 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - bank_connected fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - buffer_connected BUFx2_ASAP7_75t_R + PLACED ( 100008 100170 ) N ;
    - buffer_swapped BUFx2_ASAP7_75t_R + PLACED ( 110016 100170 ) N ;
    - tap_floating TAPCELL_ASAP7_75t_R + FIXED ( 2160 188730 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( bank_connected VDD ) ( buffer_connected VDD ) ( buffer_swapped VDD ) ( buffer_swapped VSS ) + USE POWER ;
    - VSS ( bank_connected VSS ) ( buffer_connected VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
