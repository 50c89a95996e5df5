VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO logic_lump
  CLASS CORE ;
  SIZE 240.0 BY 453.6 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.1 0.1 0.3 0.3 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.5 0.1 0.7 0.3 ;
    END
  END Y
END logic_lump

MACRO logic_small
  CLASS CORE ;
  SIZE 120.0 BY 453.6 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.1 0.1 0.3 0.3 ;
    END
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal1 ;
        RECT 0.5 0.1 0.7 0.3 ;
    END
  END Y
END logic_small

MACRO scan_flop
  CLASS CORE ;
  SIZE 9.6 BY 3.78 ;
  PIN D
    DIRECTION INPUT ;
    USE SIGNAL ;
  END D
  PIN SCD
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCD
  PIN SCE
    DIRECTION INPUT ;
    USE SIGNAL ;
  END SCE
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN Q
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Q
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END scan_flop

MACRO buffer
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
END buffer

MACRO and2_gate
  CLASS CORE ;
  SIZE 2.40 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN B
    DIRECTION INPUT ;
    USE SIGNAL ;
  END B
  PIN X
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END X
END and2_gate

MACRO memory
  CLASS BLOCK ;
  SIZE 200.0 BY 100.0 ;
  PIN A_DIN
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 10.0 0.0 10.26 0.26 ;
    END
  END A_DIN
  PIN A_DOUT
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 20.0 0.0 20.26 0.26 ;
    END
  END A_DOUT
  PIN VDD!
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER Metal4 ;
        RECT 50.0 10.0 52.0 90.0 ;
    END
  END VDD!
END memory

MACRO decoder_block
  CLASS BLOCK ;
  SIZE 1000.0 BY 1000.0 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 20.0 999.7 20.3 1000.0 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 30.0 999.7 30.3 1000.0 ;
    END
  END scan_out[0]
  PIN ld_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 40.0 999.7 40.3 1000.0 ;
    END
  END ld_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 100.0 0.0 110.0 1000.0 ;
    END
  END VDD
END decoder_block

END LIBRARY
