# ----------------------------------------------------------------------
# macros.lef    SRAMs, PHY and slice abstracts of the failure cases
# ----------------------------------------------------------------------

VERSION 5.8 ;

# SRAM pins on the west edge, as the kit's

MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 16.72 BY 84.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 40.0 0.024 40.024 ;
    END
  END clk
  PIN addr_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 20.0 0.024 20.024 ;
    END
  END addr_in[0]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 0.048 0.024 0.072 ;
    END
  END rd_out[0]
END fakeram_256x128

MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.72 BY 42.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 40.0 0.024 40.024 ;
    END
  END clk
  PIN addr_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 20.0 0.024 20.024 ;
    END
  END addr_in[0]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0 0.048 0.024 0.072 ;
    END
  END rd_out[0]
END fakeram_256x64

# PHY pins on the north edge

MACRO d2d_phy
  CLASS BLOCK ;
  SIZE 140.0 BY 70.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 70.0 69.76 70.024 70.0 ;
    END
  END clk
  PIN tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.0 69.76 10.024 70.0 ;
    END
  END tx_valid
  PIN rx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.0 69.76 20.024 70.0 ;
    END
  END rx_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.0 4.2 140.0 5.8 ;
    END
  END VDD
END d2d_phy

MACRO pf_slice
  CLASS BLOCK ;
  SIZE 285.174 BY 285.12 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_en
  PIN mesh_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
  END mesh_req_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[1]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[2]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END scan_in[3]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END scan_out[3]
END pf_slice

END LIBRARY
