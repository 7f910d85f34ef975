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
  SIZE 30.000 BY 40.000 ;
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
        RECT 7.680 39.808 7.704 40.000 ;
    END
  END REF_CLK
  PIN RESET
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.600 39.808 9.624 40.000 ;
    END
  END RESET
  PIN ENABLE
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.520 39.808 11.544 40.000 ;
    END
  END ENABLE
  PIN DIV[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.440 39.808 13.464 40.000 ;
    END
  END DIV[0]
  PIN DIV[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.360 39.808 15.384 40.000 ;
    END
  END DIV[1]
  PIN DIV[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.280 39.808 17.304 40.000 ;
    END
  END DIV[2]
  PIN DIV[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.200 39.808 19.224 40.000 ;
    END
  END DIV[3]
  PIN DIV[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.120 39.808 21.144 40.000 ;
    END
  END DIV[4]
  PIN DIV[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.040 39.808 23.064 40.000 ;
    END
  END DIV[5]
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.960 39.808 24.984 40.000 ;
    END
  END LOCK
  # One empty pin slot before CLK_OUT keeps the output clock off its neighbours
  PIN CLK_OUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 28.800 39.808 28.824 40.000 ;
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
        RECT 0.000 1.728 30.000 2.272 ;
        RECT 0.000 6.528 30.000 7.072 ;
        RECT 0.000 11.328 30.000 11.872 ;
        RECT 0.000 16.128 30.000 16.672 ;
        RECT 0.000 20.928 30.000 21.472 ;
        RECT 0.000 25.728 30.000 26.272 ;
        RECT 0.000 30.528 30.000 31.072 ;
        RECT 0.000 35.328 30.000 35.872 ;
    END
  END VDDPLL
  PIN VSSPLL
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.160 30.000 4.704 ;
        RECT 0.000 8.960 30.000 9.504 ;
        RECT 0.000 13.760 30.000 14.304 ;
        RECT 0.000 18.560 30.000 19.104 ;
        RECT 0.000 23.360 30.000 23.904 ;
        RECT 0.000 28.160 30.000 28.704 ;
        RECT 0.000 32.960 30.000 33.504 ;
        RECT 0.000 37.760 30.000 38.304 ;
    END
  END VSSPLL

  # Keep-out for the analog core
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 40.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 40.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 40.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 40.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 40.000 ;
  END
END wme_pll

END LIBRARY
