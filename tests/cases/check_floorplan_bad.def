VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dte_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 266112 184680 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4848 BY 1 STEP 54 0 ;
ROW ROW_667 asap7sc7p5t 2160 182250 N DO 4848 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 3847 STEP 48 LAYER M4 ;
TRACKS X 12 DO 5544 STEP 48 LAYER M5 ;
COMPONENTS 6 ;
    - bank_west fakeram_256x128 + FIXED ( 2160 2160 ) N ;
    - bank_east fakeram_256x128 + FIXED ( 38880 12160 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 100000 ) N ;
    - scan_flop SDFHx1_ASAP7_75t_R + PLACED ( 19500 50000 ) N ;
    - port_buffer BUFx2_ASAP7_75t_R + PLACED ( 120000 100000 ) N ;
    - scan_inverter INVx1_ASAP7_75t_R + PLACED ( 121000 101000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 90000 ) N ;
    - dev_wr_valid + NET dev_wr_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 160000 12 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M9 ( -40 -40 ) ( 40 40 ) + PLACED ( 40 92000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40 93000 ) N ;
    - cs_valid + NET cs_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 200000 184668 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( plain_flop CLK ) ( scan_flop CLK ) ;
    - dev_wr_valid ( PIN dev_wr_valid ) ( port_buffer A )
      + ROUTED M8 ( 160000 12 ) ( 160000 100000 ) ;
    - scan_en ( PIN scan_en ) ( scan_flop SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_inverter A ) ;
    - scan_in_inverted ( scan_inverter Y ) ( scan_flop SI ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - cs_valid ( PIN cs_valid ) ( port_buffer Y ) ;
END NETS
END DESIGN
