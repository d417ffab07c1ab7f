VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dte_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 282420 191160 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 5150 BY 1 STEP 54 0 ;
ROW ROW_691 asap7sc7p5t 2160 188730 N DO 5150 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 3983 STEP 48 LAYER M4 ;
TRACKS X 45 DO 7844 STEP 36 LAYER M4 ;
COMPONENTS 5 ;
    - bank_legal fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - bank_overlapping fakeram_256x128 + FIXED ( 10000 2160 ) FN ;
    - bank_outside fakeram_256x128 + FIXED ( 270000 2160 ) FN ;
    - bank_off_track fakeram_256x128 + FIXED ( 100000 2180 ) FN ;
    - buffer_off_grid fakeregfile_128x64 + FIXED ( 198001 12192 ) FN ;
END COMPONENTS
END DESIGN
