# =====================================================================
# rte_sensor.lef
# Droop and thermal sensor abstract
# =====================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rte_sensor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN rte_sensor 0 0 ;
  SIZE 18 BY 12 ;
  SYMMETRY X Y ;

  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.024 0.480 1.056 ;
    END
  END clk

  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.344 0.480 1.376 ;
    END
  END en

  PIN trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.664 0.480 1.696 ;
    END
  END trim[0]

  PIN trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 1.984 0.480 2.016 ;
    END
  END trim[1]

  PIN trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.304 0.480 2.336 ;
    END
  END trim[2]

  PIN trim[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.624 0.480 2.656 ;
    END
  END trim[3]

  PIN trim[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 2.944 0.480 2.976 ;
    END
  END trim[4]

  PIN trim[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.264 0.480 3.296 ;
    END
  END trim[5]

  PIN trim[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.584 0.480 3.616 ;
    END
  END trim[6]

  PIN trim[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 3.904 0.480 3.936 ;
    END
  END trim[7]

  PIN threshold[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.224 0.480 4.256 ;
    END
  END threshold[0]

  PIN threshold[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.544 0.480 4.576 ;
    END
  END threshold[1]

  PIN threshold[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 4.864 0.480 4.896 ;
    END
  END threshold[2]

  PIN threshold[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.184 0.480 5.216 ;
    END
  END threshold[3]

  PIN threshold[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.504 0.480 5.536 ;
    END
  END threshold[4]

  PIN threshold[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.824 0.480 5.856 ;
    END
  END threshold[5]

  PIN temperature[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.144 0.480 6.176 ;
    END
  END temperature[0]

  PIN temperature[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.464 0.480 6.496 ;
    END
  END temperature[1]

  PIN temperature[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.784 0.480 6.816 ;
    END
  END temperature[2]

  PIN temperature[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 7.104 0.480 7.136 ;
    END
  END temperature[3]

  PIN temperature[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 7.424 0.480 7.456 ;
    END
  END temperature[4]

  PIN temperature[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 7.744 0.480 7.776 ;
    END
  END temperature[5]

  PIN temperature[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 8.064 0.480 8.096 ;
    END
  END temperature[6]

  PIN temperature[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 8.384 0.480 8.416 ;
    END
  END temperature[7]

  PIN temperature[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 8.704 0.480 8.736 ;
    END
  END temperature[8]

  PIN temperature[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 9.024 0.480 9.056 ;
    END
  END temperature[9]

  PIN droop[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 9.344 0.480 9.376 ;
    END
  END droop[0]

  PIN droop[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 9.664 0.480 9.696 ;
    END
  END droop[1]

  PIN droop[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 9.984 0.480 10.016 ;
    END
  END droop[2]

  PIN droop[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 10.304 0.480 10.336 ;
    END
  END droop[3]

  PIN droop[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 10.624 0.480 10.656 ;
    END
  END droop[4]

  PIN droop[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 10.944 0.480 10.976 ;
    END
  END droop[5]

  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 11.264 0.480 11.296 ;
    END
  END alarm

  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 1.920 0.000 2.136 12.000 ;
        RECT 2.880 0.000 3.096 12.000 ;
        RECT 3.840 0.000 4.056 12.000 ;
        RECT 4.800 0.000 5.016 12.000 ;
        RECT 5.760 0.000 5.976 12.000 ;
        RECT 6.720 0.000 6.936 12.000 ;
        RECT 7.680 0.000 7.896 12.000 ;
        RECT 8.640 0.000 8.856 12.000 ;
        RECT 9.600 0.000 9.816 12.000 ;
        RECT 10.560 0.000 10.776 12.000 ;
        RECT 11.520 0.000 11.736 12.000 ;
        RECT 12.480 0.000 12.696 12.000 ;
        RECT 13.440 0.000 13.656 12.000 ;
        RECT 14.400 0.000 14.616 12.000 ;
        RECT 15.360 0.000 15.576 12.000 ;
        RECT 16.320 0.000 16.536 12.000 ;
    END
  END VDD

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 2.400 0.000 2.616 12.000 ;
        RECT 3.360 0.000 3.576 12.000 ;
        RECT 4.320 0.000 4.536 12.000 ;
        RECT 5.280 0.000 5.496 12.000 ;
        RECT 6.240 0.000 6.456 12.000 ;
        RECT 7.200 0.000 7.416 12.000 ;
        RECT 8.160 0.000 8.376 12.000 ;
        RECT 9.120 0.000 9.336 12.000 ;
        RECT 10.080 0.000 10.296 12.000 ;
        RECT 11.040 0.000 11.256 12.000 ;
        RECT 12.000 0.000 12.216 12.000 ;
        RECT 12.960 0.000 13.176 12.000 ;
        RECT 13.920 0.000 14.136 12.000 ;
        RECT 14.880 0.000 15.096 12.000 ;
        RECT 15.840 0.000 16.056 12.000 ;
        RECT 16.800 0.000 17.016 12.000 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 18.000 12.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 18.000 12.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 18.000 12.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 18.000 12.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 1.896 12.000 ;
      RECT 2.160 0.000 2.376 12.000 ;
      RECT 2.640 0.000 2.856 12.000 ;
      RECT 3.120 0.000 3.336 12.000 ;
      RECT 3.600 0.000 3.816 12.000 ;
      RECT 4.080 0.000 4.296 12.000 ;
      RECT 4.560 0.000 4.776 12.000 ;
      RECT 5.040 0.000 5.256 12.000 ;
      RECT 5.520 0.000 5.736 12.000 ;
      RECT 6.000 0.000 6.216 12.000 ;
      RECT 6.480 0.000 6.696 12.000 ;
      RECT 6.960 0.000 7.176 12.000 ;
      RECT 7.440 0.000 7.656 12.000 ;
      RECT 7.920 0.000 8.136 12.000 ;
      RECT 8.400 0.000 8.616 12.000 ;
      RECT 8.880 0.000 9.096 12.000 ;
      RECT 9.360 0.000 9.576 12.000 ;
      RECT 9.840 0.000 10.056 12.000 ;
      RECT 10.320 0.000 10.536 12.000 ;
      RECT 10.800 0.000 11.016 12.000 ;
      RECT 11.280 0.000 11.496 12.000 ;
      RECT 11.760 0.000 11.976 12.000 ;
      RECT 12.240 0.000 12.456 12.000 ;
      RECT 12.720 0.000 12.936 12.000 ;
      RECT 13.200 0.000 13.416 12.000 ;
      RECT 13.680 0.000 13.896 12.000 ;
      RECT 14.160 0.000 14.376 12.000 ;
      RECT 14.640 0.000 14.856 12.000 ;
      RECT 15.120 0.000 15.336 12.000 ;
      RECT 15.600 0.000 15.816 12.000 ;
      RECT 16.080 0.000 16.296 12.000 ;
      RECT 16.560 0.000 16.776 12.000 ;
      RECT 17.040 0.000 18.000 12.000 ;
  END

END rte_sensor

END LIBRARY