# -----------------------------------------------------------------------------
# wme_pll.lef
# Abstract of the core clock PLL macro
# -----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wme_pll
  CLASS BLOCK ;
  FOREIGN wme_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 40.000 BY 30.000 ;
  SYMMETRY X Y ;

  # Signal pins
  # On M5 tracks 40 apart along the north edge, centres at 0.012 + 0.048 n.
  # The macro origin must sit on a multiple of 0.048 um in x for the pins to
  # land on the M5 routing grid.
  PIN REF_CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 17.664 29.808 17.688 30.000 ;
    END
  END REF_CLK
  PIN RESET
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.584 29.808 19.608 30.000 ;
    END
  END RESET
  PIN ENABLE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.504 29.808 21.528 30.000 ;
    END
  END ENABLE
  PIN DIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.424 29.808 23.448 30.000 ;
    END
  END DIV[0]
  PIN DIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.344 29.808 25.368 30.000 ;
    END
  END DIV[1]
  PIN DIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.264 29.808 27.288 30.000 ;
    END
  END DIV[2]
  PIN DIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.184 29.808 29.208 30.000 ;
    END
  END DIV[3]
  PIN DIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.104 29.808 31.128 30.000 ;
    END
  END DIV[4]
  PIN DIV[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.024 29.808 33.048 30.000 ;
    END
  END DIV[5]
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 34.944 29.808 34.968 30.000 ;
    END
  END LOCK
  # One empty pin slot before CLK_OUT keeps the output clock off its neighbours
  PIN CLK_OUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 38.784 29.808 38.808 30.000 ;
    END
  END CLK_OUT

  # Own supply
  # Straps on M6 at the 0.544 um width of its width table, centres on the M6
  # track grid. They are fed from the PLL bumps and never join the core grid.
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.728 40.000 2.272 ;
        RECT 0.000 6.528 40.000 7.072 ;
        RECT 0.000 11.328 40.000 11.872 ;
        RECT 0.000 16.128 40.000 16.672 ;
        RECT 0.000 20.928 40.000 21.472 ;
        RECT 0.000 25.728 40.000 26.272 ;
    END
  END VDDPLL
  PIN VSSPLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.160 40.000 4.704 ;
        RECT 0.000 8.960 40.000 9.504 ;
        RECT 0.000 13.760 40.000 14.304 ;
        RECT 0.000 18.560 40.000 19.104 ;
        RECT 0.000 23.360 40.000 23.904 ;
        RECT 0.000 28.160 40.000 28.704 ;
    END
  END VSSPLL

  # Keep-out for the analog core
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 40.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 40.000 30.000 ;
  END
END wme_pll

END LIBRARY
