# -----------------------------------------------------------------------------
# tpg_pll.lef
# Core clock PLL abstract
# -----------------------------------------------------------------------------

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tpg_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tpg_pll 0 0 ;
  SIZE 160 BY 160 ;
  SYMMETRY X Y ;
  PIN CLKOUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER met5 ;
        RECT 157.400 139.200 160.000 140.800 ;
    END
  END CLKOUT
  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met5 ;
        RECT 157.400 125.600 160.000 127.200 ;
    END
  END LOCK
  PIN REF
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met5 ;
        RECT 149.200 0.000 150.800 2.600 ;
    END
  END REF
  PIN EN
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met5 ;
        RECT 142.400 0.000 144.000 2.600 ;
    END
  END EN
  PIN TRIM[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met5 ;
        RECT 135.600 0.000 137.200 2.600 ;
    END
  END TRIM[0]
  PIN TRIM[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met5 ;
        RECT 128.800 0.000 130.400 2.600 ;
    END
  END TRIM[1]
  PIN TRIM[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met5 ;
        RECT 122.000 0.000 123.600 2.600 ;
    END
  END TRIM[2]
  PIN TRIM[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met5 ;
        RECT 115.200 0.000 116.800 2.600 ;
    END
  END TRIM[3]
  PIN TRIM[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met5 ;
        RECT 108.400 0.000 110.000 2.600 ;
    END
  END TRIM[4]
  PIN TRIM[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met5 ;
        RECT 101.600 0.000 103.200 2.600 ;
    END
  END TRIM[5]
  PIN TRIM[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met5 ;
        RECT 94.800 0.000 96.400 2.600 ;
    END
  END TRIM[6]
  PIN TRIM[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met5 ;
        RECT 88.000 0.000 89.600 2.600 ;
    END
  END TRIM[7]
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    SHAPE ABUTMENT ;
    PORT
      LAYER met5 ;
        RECT 10.000 0.000 30.000 6.000 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    SHAPE ABUTMENT ;
    PORT
      LAYER met5 ;
        RECT 40.000 0.000 60.000 6.000 ;
    END
  END VSSA
  OBS
    LAYER met1 ;
      RECT 0.000 0.000 160.000 160.000 ;
    LAYER met2 ;
      RECT 0.000 0.000 160.000 160.000 ;
    LAYER met3 ;
      RECT 0.000 0.000 160.000 160.000 ;
    LAYER met4 ;
      RECT 0.000 0.000 160.000 160.000 ;
  END
END tpg_pll

END LIBRARY
