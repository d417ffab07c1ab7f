# Die 180 um wide and 270 um high: the right aspect ratio, turned on its side
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dte_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 270000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3253 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3253 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 267570 N DO 3253 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank fakeram_256x128 + FIXED ( 10000 10000 ) N ;
    - u_buffer fakeregfile_128x64 + FIXED ( 10000 150000 ) N ;
    - u_nand NAND2xp5_ASAP7_75t_R + PLACED ( 100000 2160 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 100108 2430 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
