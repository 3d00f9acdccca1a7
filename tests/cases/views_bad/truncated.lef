VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ofe_top
  FOREIGN ofe_top 0 0 ;
  CLASS BLOCK ;
  SIZE 269.46 BY 136.89 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  256.96 2.151 258.56 134.739 ;
        RECT  242.56 2.151 244.16 134.739 ;
        RECT  228.16 2.151 229.76 134.739 ;
        RECT  213.76 2.151 215.36 134.739 ;
        RECT  199.36 2.151 200.96 134.739 ;
        RECT  184.96 2.151 186.56 134.739 ;
        RECT  170.56 2.151 172.16 134.739 ;
        RECT  156.16 2.151 157.76 134.739 ;
        RECT  141.76 2.151 143.36 134.739 ;
        RECT  127.36 2.151 128.96 134.739 ;
        RECT  112.96 2.151 114.56 134.739 ;
        RECT  98.56 2.151 100.16 134.739 ;
        RECT  84.16 2.151 85.76 134.739 ;
        RECT  69.76 2.151 71.36 134.739 ;
        RECT  55.36 2.151 56.96 134.739 ;
        RECT  40.96 2.151 42.56 134.739 ;
        RECT  26.56 2.151 28.16 134.739 ;
        RECT  12.16 2.151 13.76 134.739 ;
      LAYER M8 ;
        RECT  2.16 128.26 267.3 129.86 ;
        RECT  2.16 117.46 267.3 119.06 ;
        RECT  2.16 106.66 267.3 108.26 ;
        RECT  2.16 95.86 267.3 97.46 ;
        RECT  2.16 85.06 267.3 86.66 ;
        RECT  2.16 74.26 267.3 75.86 ;
        RECT  2.16 63.46 267.3 65.06 ;
        RECT  2.16 52.66 267.3 54.26 ;
        RECT  2.16 41.86 267.3 43.46 ;
        RECT  2.16 31.06 267.3 32.66 ;
        RECT  2.16 20.26 267.3 21.86 ;
        RECT  2.16 9.46 267.3 11.06 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  264.16 2.151 265.76 135.26 ;
        RECT  249.76 2.151 251.36 135.26 ;
        RECT  235.36 2.151 236.96 135.26 ;
        RECT  220.96 2.151 222.56 135.26 ;
        RECT  206.56 2.151 208.16 135.26 ;
        RECT  192.16 2.151 193.76 135.26 ;
