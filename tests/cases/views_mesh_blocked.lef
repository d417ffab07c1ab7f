# Small abstract of the views cases
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dte_top
  FOREIGN dte_top 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 0.000 10.012 0.084 ;
    END
  END core_clk
  PIN dev_wr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.988 0.000 12.012 0.084 ;
    END
  END dev_wr_valid
  PIN dev_wr_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.988 0.000 14.012 0.084 ;
    END
  END dev_wr_addr[0]
  PIN dev_wr_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.988 0.000 16.012 0.084 ;
    END
  END dev_wr_addr[1]
  PIN dev_wr_hold
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.988 0.000 18.012 0.084 ;
    END
  END dev_wr_hold
  PIN cs_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 9.988 40.000 10.012 ;
    END
  END cs_data[0]
  PIN cs_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  39.916 11.988 40.000 12.012 ;
    END
  END cs_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.0 2 5.6 28 ;
      LAYER M8 ;
        RECT  2 4.0 38 5.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  9.4 2 11.0 28 ;
      LAYER M8 ;
        RECT  2 9.4 38 11.0 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 40 30 ;
    LAYER M2 ;
     RECT  0 0 40 30 ;
    LAYER M3 ;
     RECT  0 0 40 30 ;
    LAYER M4 ;
     RECT  0 0 40 30 ;
    LAYER M5 ;
     RECT  0 0 40 30 ;
    LAYER M6 ;
     RECT  0 0 40 30 ;
    LAYER M7 ;
     RECT  0 0 40 30 ;
    LAYER M8 ;
     RECT  0 0 40 30 ;
    LAYER M9 ;
     RECT  0 0 40 30 ;
  END
END dte_top

END LIBRARY
