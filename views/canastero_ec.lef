# Written by make handoff from the final database.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO canastero_ec
  FOREIGN canastero_ec 0 0 ;
  CLASS BLOCK ;
  SIZE 1838.88 BY 1225.98 ;
  PIN bus_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 673.58 0.72 673.78 ;
    END
  END bus_in_data[0]
  PIN bus_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 613.1 0.72 613.3 ;
    END
  END bus_in_data[10]
  PIN bus_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 613.94 0.72 614.14 ;
    END
  END bus_in_data[11]
  PIN bus_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 614.78 0.72 614.98 ;
    END
  END bus_in_data[12]
  PIN bus_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 615.62 0.72 615.82 ;
    END
  END bus_in_data[13]
  PIN bus_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 616.46 0.72 616.66 ;
    END
  END bus_in_data[14]
  PIN bus_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 617.3 0.72 617.5 ;
    END
  END bus_in_data[15]
  PIN bus_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 618.14 0.72 618.34 ;
    END
  END bus_in_data[16]
  PIN bus_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 618.98 0.72 619.18 ;
    END
  END bus_in_data[17]
  PIN bus_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 619.82 0.72 620.02 ;
    END
  END bus_in_data[18]
  PIN bus_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 620.66 0.72 620.86 ;
    END
  END bus_in_data[19]
  PIN bus_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 621.5 0.72 621.7 ;
    END
  END bus_in_data[1]
  PIN bus_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 622.34 0.72 622.54 ;
    END
  END bus_in_data[20]
  PIN bus_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 623.18 0.72 623.38 ;
    END
  END bus_in_data[21]
  PIN bus_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 624.02 0.72 624.22 ;
    END
  END bus_in_data[22]
  PIN bus_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 624.86 0.72 625.06 ;
    END
  END bus_in_data[23]
  PIN bus_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 625.7 0.72 625.9 ;
    END
  END bus_in_data[24]
  PIN bus_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 626.54 0.72 626.74 ;
    END
  END bus_in_data[25]
  PIN bus_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 627.38 0.72 627.58 ;
    END
  END bus_in_data[26]
  PIN bus_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 628.22 0.72 628.42 ;
    END
  END bus_in_data[27]
  PIN bus_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 629.06 0.72 629.26 ;
    END
  END bus_in_data[28]
  PIN bus_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 629.9 0.72 630.1 ;
    END
  END bus_in_data[29]
  PIN bus_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 630.74 0.72 630.94 ;
    END
  END bus_in_data[2]
  PIN bus_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 631.58 0.72 631.78 ;
    END
  END bus_in_data[30]
  PIN bus_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 632.42 0.72 632.62 ;
    END
  END bus_in_data[31]
  PIN bus_in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 633.26 0.72 633.46 ;
    END
  END bus_in_data[32]
  PIN bus_in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 634.1 0.72 634.3 ;
    END
  END bus_in_data[33]
  PIN bus_in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 634.94 0.72 635.14 ;
    END
  END bus_in_data[34]
  PIN bus_in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 635.78 0.72 635.98 ;
    END
  END bus_in_data[35]
  PIN bus_in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 636.62 0.72 636.82 ;
    END
  END bus_in_data[36]
  PIN bus_in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 637.46 0.72 637.66 ;
    END
  END bus_in_data[37]
  PIN bus_in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 638.3 0.72 638.5 ;
    END
  END bus_in_data[38]
  PIN bus_in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.14 0.72 639.34 ;
    END
  END bus_in_data[39]
  PIN bus_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.98 0.72 640.18 ;
    END
  END bus_in_data[3]
  PIN bus_in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 640.82 0.72 641.02 ;
    END
  END bus_in_data[40]
  PIN bus_in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 641.66 0.72 641.86 ;
    END
  END bus_in_data[41]
  PIN bus_in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 642.5 0.72 642.7 ;
    END
  END bus_in_data[42]
  PIN bus_in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 643.34 0.72 643.54 ;
    END
  END bus_in_data[43]
  PIN bus_in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 644.18 0.72 644.38 ;
    END
  END bus_in_data[44]
  PIN bus_in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 645.02 0.72 645.22 ;
    END
  END bus_in_data[45]
  PIN bus_in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 645.86 0.72 646.06 ;
    END
  END bus_in_data[46]
  PIN bus_in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 646.7 0.72 646.9 ;
    END
  END bus_in_data[47]
  PIN bus_in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 647.54 0.72 647.74 ;
    END
  END bus_in_data[48]
  PIN bus_in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 648.38 0.72 648.58 ;
    END
  END bus_in_data[49]
  PIN bus_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 649.22 0.72 649.42 ;
    END
  END bus_in_data[4]
  PIN bus_in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 650.06 0.72 650.26 ;
    END
  END bus_in_data[50]
  PIN bus_in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 650.9 0.72 651.1 ;
    END
  END bus_in_data[51]
  PIN bus_in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 651.74 0.72 651.94 ;
    END
  END bus_in_data[52]
  PIN bus_in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 652.58 0.72 652.78 ;
    END
  END bus_in_data[53]
  PIN bus_in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 653.42 0.72 653.62 ;
    END
  END bus_in_data[54]
  PIN bus_in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 654.26 0.72 654.46 ;
    END
  END bus_in_data[55]
  PIN bus_in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 655.1 0.72 655.3 ;
    END
  END bus_in_data[56]
  PIN bus_in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 655.94 0.72 656.14 ;
    END
  END bus_in_data[57]
  PIN bus_in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 656.78 0.72 656.98 ;
    END
  END bus_in_data[58]
  PIN bus_in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 657.62 0.72 657.82 ;
    END
  END bus_in_data[59]
  PIN bus_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 658.46 0.72 658.66 ;
    END
  END bus_in_data[5]
  PIN bus_in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 659.3 0.72 659.5 ;
    END
  END bus_in_data[60]
  PIN bus_in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.14 0.72 660.34 ;
    END
  END bus_in_data[61]
  PIN bus_in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.98 0.72 661.18 ;
    END
  END bus_in_data[62]
  PIN bus_in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 661.82 0.72 662.02 ;
    END
  END bus_in_data[63]
  PIN bus_in_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 662.66 0.72 662.86 ;
    END
  END bus_in_data[64]
  PIN bus_in_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 663.5 0.72 663.7 ;
    END
  END bus_in_data[65]
  PIN bus_in_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 664.34 0.72 664.54 ;
    END
  END bus_in_data[66]
  PIN bus_in_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 665.18 0.72 665.38 ;
    END
  END bus_in_data[67]
  PIN bus_in_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 666.02 0.72 666.22 ;
    END
  END bus_in_data[68]
  PIN bus_in_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 666.86 0.72 667.06 ;
    END
  END bus_in_data[69]
  PIN bus_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 667.7 0.72 667.9 ;
    END
  END bus_in_data[6]
  PIN bus_in_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 668.54 0.72 668.74 ;
    END
  END bus_in_data[70]
  PIN bus_in_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 669.38 0.72 669.58 ;
    END
  END bus_in_data[71]
  PIN bus_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 670.22 0.72 670.42 ;
    END
  END bus_in_data[7]
  PIN bus_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 671.06 0.72 671.26 ;
    END
  END bus_in_data[8]
  PIN bus_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 671.9 0.72 672.1 ;
    END
  END bus_in_data[9]
  PIN bus_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 672.74 0.72 672.94 ;
    END
  END bus_in_valid
  PIN bus_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 568.58 1838.88 568.78 ;
    END
  END bus_out_data[0]
  PIN bus_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 647.54 1838.88 647.74 ;
    END
  END bus_out_data[10]
  PIN bus_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 612.26 1838.88 612.46 ;
    END
  END bus_out_data[11]
  PIN bus_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 611.42 1838.88 611.62 ;
    END
  END bus_out_data[12]
  PIN bus_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 635.78 1838.88 635.98 ;
    END
  END bus_out_data[13]
  PIN bus_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 613.94 1838.88 614.14 ;
    END
  END bus_out_data[14]
  PIN bus_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 609.74 1838.88 609.94 ;
    END
  END bus_out_data[15]
  PIN bus_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 608.9 1838.88 609.1 ;
    END
  END bus_out_data[16]
  PIN bus_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 608.06 1838.88 608.26 ;
    END
  END bus_out_data[17]
  PIN bus_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 636.62 1838.88 636.82 ;
    END
  END bus_out_data[18]
  PIN bus_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 607.22 1838.88 607.42 ;
    END
  END bus_out_data[19]
  PIN bus_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 606.38 1838.88 606.58 ;
    END
  END bus_out_data[1]
  PIN bus_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 653.42 1838.88 653.62 ;
    END
  END bus_out_data[20]
  PIN bus_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 615.62 1838.88 615.82 ;
    END
  END bus_out_data[21]
  PIN bus_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 656.78 1838.88 656.98 ;
    END
  END bus_out_data[22]
  PIN bus_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 648.38 1838.88 648.58 ;
    END
  END bus_out_data[23]
  PIN bus_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 622.34 1838.88 622.54 ;
    END
  END bus_out_data[24]
  PIN bus_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 616.46 1838.88 616.66 ;
    END
  END bus_out_data[25]
  PIN bus_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 602.18 1838.88 602.38 ;
    END
  END bus_out_data[26]
  PIN bus_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 638.3 1838.88 638.5 ;
    END
  END bus_out_data[27]
  PIN bus_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 600.5 1838.88 600.7 ;
    END
  END bus_out_data[28]
  PIN bus_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 617.3 1838.88 617.5 ;
    END
  END bus_out_data[29]
  PIN bus_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 599.66 1838.88 599.86 ;
    END
  END bus_out_data[2]
  PIN bus_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 598.82 1838.88 599.02 ;
    END
  END bus_out_data[30]
  PIN bus_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 639.14 1838.88 639.34 ;
    END
  END bus_out_data[31]
  PIN bus_out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 618.14 1838.88 618.34 ;
    END
  END bus_out_data[32]
  PIN bus_out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 597.14 1838.88 597.34 ;
    END
  END bus_out_data[33]
  PIN bus_out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 596.3 1838.88 596.5 ;
    END
  END bus_out_data[34]
  PIN bus_out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 649.22 1838.88 649.42 ;
    END
  END bus_out_data[35]
  PIN bus_out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 639.98 1838.88 640.18 ;
    END
  END bus_out_data[36]
  PIN bus_out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 594.62 1838.88 594.82 ;
    END
  END bus_out_data[37]
  PIN bus_out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 593.78 1838.88 593.98 ;
    END
  END bus_out_data[38]
  PIN bus_out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 592.94 1838.88 593.14 ;
    END
  END bus_out_data[39]
  PIN bus_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 619.82 1838.88 620.02 ;
    END
  END bus_out_data[3]
  PIN bus_out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 640.82 1838.88 641.02 ;
    END
  END bus_out_data[40]
  PIN bus_out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 591.26 1838.88 591.46 ;
    END
  END bus_out_data[41]
  PIN bus_out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 605.54 1838.88 605.74 ;
    END
  END bus_out_data[42]
  PIN bus_out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 620.66 1838.88 620.86 ;
    END
  END bus_out_data[43]
  PIN bus_out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 589.58 1838.88 589.78 ;
    END
  END bus_out_data[44]
  PIN bus_out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 641.66 1838.88 641.86 ;
    END
  END bus_out_data[45]
  PIN bus_out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 595.46 1838.88 595.66 ;
    END
  END bus_out_data[46]
  PIN bus_out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 621.5 1838.88 621.7 ;
    END
  END bus_out_data[47]
  PIN bus_out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 650.06 1838.88 650.26 ;
    END
  END bus_out_data[48]
  PIN bus_out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 592.1 1838.88 592.3 ;
    END
  END bus_out_data[49]
  PIN bus_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 588.74 1838.88 588.94 ;
    END
  END bus_out_data[4]
  PIN bus_out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 642.5 1838.88 642.7 ;
    END
  END bus_out_data[50]
  PIN bus_out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 603.86 1838.88 604.06 ;
    END
  END bus_out_data[51]
  PIN bus_out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 583.7 1838.88 583.9 ;
    END
  END bus_out_data[52]
  PIN bus_out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 654.26 1838.88 654.46 ;
    END
  END bus_out_data[53]
  PIN bus_out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 623.18 1838.88 623.38 ;
    END
  END bus_out_data[54]
  PIN bus_out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 618.98 1838.88 619.18 ;
    END
  END bus_out_data[55]
  PIN bus_out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 581.18 1838.88 581.38 ;
    END
  END bus_out_data[56]
  PIN bus_out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 613.1 1838.88 613.3 ;
    END
  END bus_out_data[57]
  PIN bus_out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 624.02 1838.88 624.22 ;
    END
  END bus_out_data[58]
  PIN bus_out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 650.9 1838.88 651.1 ;
    END
  END bus_out_data[59]
  PIN bus_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 579.5 1838.88 579.7 ;
    END
  END bus_out_data[5]
  PIN bus_out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 643.34 1838.88 643.54 ;
    END
  END bus_out_data[60]
  PIN bus_out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 624.86 1838.88 625.06 ;
    END
  END bus_out_data[61]
  PIN bus_out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 578.66 1838.88 578.86 ;
    END
  END bus_out_data[62]
  PIN bus_out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 577.82 1838.88 578.02 ;
    END
  END bus_out_data[63]
  PIN bus_out_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 597.98 1838.88 598.18 ;
    END
  END bus_out_data[64]
  PIN bus_out_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 625.7 1838.88 625.9 ;
    END
  END bus_out_data[65]
  PIN bus_out_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 576.98 1838.88 577.18 ;
    END
  END bus_out_data[66]
  PIN bus_out_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 601.34 1838.88 601.54 ;
    END
  END bus_out_data[67]
  PIN bus_out_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 655.94 1838.88 656.14 ;
    END
  END bus_out_data[68]
  PIN bus_out_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 626.54 1838.88 626.74 ;
    END
  END bus_out_data[69]
  PIN bus_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 604.7 1838.88 604.9 ;
    END
  END bus_out_data[6]
  PIN bus_out_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 644.18 1838.88 644.38 ;
    END
  END bus_out_data[70]
  PIN bus_out_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 586.22 1838.88 586.42 ;
    END
  END bus_out_data[71]
  PIN bus_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 627.38 1838.88 627.58 ;
    END
  END bus_out_data[7]
  PIN bus_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 610.58 1838.88 610.78 ;
    END
  END bus_out_data[8]
  PIN bus_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 575.3 1838.88 575.5 ;
    END
  END bus_out_data[9]
  PIN bus_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 651.74 1838.88 651.94 ;
    END
  END bus_out_valid
  PIN canc_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 628.22 1838.88 628.42 ;
    END
  END canc_data[0]
  PIN canc_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 574.46 1838.88 574.66 ;
    END
  END canc_data[10]
  PIN canc_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 576.14 1838.88 576.34 ;
    END
  END canc_data[11]
  PIN canc_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 572.78 1838.88 572.98 ;
    END
  END canc_data[12]
  PIN canc_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 629.06 1838.88 629.26 ;
    END
  END canc_data[13]
  PIN canc_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 645.02 1838.88 645.22 ;
    END
  END canc_data[14]
  PIN canc_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 582.86 1838.88 583.06 ;
    END
  END canc_data[15]
  PIN canc_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 614.78 1838.88 614.98 ;
    END
  END canc_data[16]
  PIN canc_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 629.9 1838.88 630.1 ;
    END
  END canc_data[17]
  PIN canc_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 571.94 1838.88 572.14 ;
    END
  END canc_data[18]
  PIN canc_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 584.54 1838.88 584.74 ;
    END
  END canc_data[19]
  PIN canc_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 590.42 1838.88 590.62 ;
    END
  END canc_data[1]
  PIN canc_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 630.74 1838.88 630.94 ;
    END
  END canc_data[20]
  PIN canc_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 645.86 1838.88 646.06 ;
    END
  END canc_data[21]
  PIN canc_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 571.1 1838.88 571.3 ;
    END
  END canc_data[22]
  PIN canc_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 603.02 1838.88 603.22 ;
    END
  END canc_data[23]
  PIN canc_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 631.58 1838.88 631.78 ;
    END
  END canc_data[24]
  PIN canc_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 570.26 1838.88 570.46 ;
    END
  END canc_data[25]
  PIN canc_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 580.34 1838.88 580.54 ;
    END
  END canc_data[26]
  PIN canc_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 637.46 1838.88 637.66 ;
    END
  END canc_data[27]
  PIN canc_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 632.42 1838.88 632.62 ;
    END
  END canc_data[28]
  PIN canc_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 573.62 1838.88 573.82 ;
    END
  END canc_data[29]
  PIN canc_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 587.9 1838.88 588.1 ;
    END
  END canc_data[2]
  PIN canc_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 646.7 1838.88 646.9 ;
    END
  END canc_data[30]
  PIN canc_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 633.26 1838.88 633.46 ;
    END
  END canc_data[31]
  PIN canc_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 652.58 1838.88 652.78 ;
    END
  END canc_data[3]
  PIN canc_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 587.06 1838.88 587.26 ;
    END
  END canc_data[4]
  PIN canc_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 585.38 1838.88 585.58 ;
    END
  END canc_data[5]
  PIN canc_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 634.1 1838.88 634.3 ;
    END
  END canc_data[6]
  PIN canc_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 582.02 1838.88 582.22 ;
    END
  END canc_data[7]
  PIN canc_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 655.1 1838.88 655.3 ;
    END
  END canc_data[8]
  PIN canc_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 569.42 1838.88 569.62 ;
    END
  END canc_data[9]
  PIN canc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1838.16 634.94 1838.88 635.14 ;
    END
  END canc_valid
  PIN clk_conv
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  468.38 1225.26 468.58 1225.98 ;
    END
  END clk_conv
  PIN clk_dsp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  919.53 1225.38 919.83 1225.98 ;
    END
  END clk_dsp
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  934.94 1225.26 935.14 1225.98 ;
    END
  END clk_ring
  PIN clk_sys
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  471.26 1225.26 471.46 1225.98 ;
    END
  END clk_sys
  PIN conv_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 557.66 0.72 557.86 ;
    END
  END conv_rx_data[0]
  PIN conv_rx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 568.58 0.72 568.78 ;
    END
  END conv_rx_data[10]
  PIN conv_rx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 566.9 0.72 567.1 ;
    END
  END conv_rx_data[11]
  PIN conv_rx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 595.46 0.72 595.66 ;
    END
  END conv_rx_data[12]
  PIN conv_rx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 612.26 0.72 612.46 ;
    END
  END conv_rx_data[13]
  PIN conv_rx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 567.74 0.72 567.94 ;
    END
  END conv_rx_data[14]
  PIN conv_rx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 590.42 0.72 590.62 ;
    END
  END conv_rx_data[15]
  PIN conv_rx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 607.22 0.72 607.42 ;
    END
  END conv_rx_data[16]
  PIN conv_rx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 582.86 0.72 583.06 ;
    END
  END conv_rx_data[17]
  PIN conv_rx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 561.02 0.72 561.22 ;
    END
  END conv_rx_data[18]
  PIN conv_rx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 610.58 0.72 610.78 ;
    END
  END conv_rx_data[19]
  PIN conv_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 582.02 0.72 582.22 ;
    END
  END conv_rx_data[1]
  PIN conv_rx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 602.18 0.72 602.38 ;
    END
  END conv_rx_data[20]
  PIN conv_rx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 566.06 0.72 566.26 ;
    END
  END conv_rx_data[21]
  PIN conv_rx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 581.18 0.72 581.38 ;
    END
  END conv_rx_data[22]
  PIN conv_rx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 592.1 0.72 592.3 ;
    END
  END conv_rx_data[23]
  PIN conv_rx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 565.22 0.72 565.42 ;
    END
  END conv_rx_data[24]
  PIN conv_rx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 564.38 0.72 564.58 ;
    END
  END conv_rx_data[25]
  PIN conv_rx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 608.06 0.72 608.26 ;
    END
  END conv_rx_data[26]
  PIN conv_rx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 604.7 0.72 604.9 ;
    END
  END conv_rx_data[27]
  PIN conv_rx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 579.5 0.72 579.7 ;
    END
  END conv_rx_data[28]
  PIN conv_rx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 583.7 0.72 583.9 ;
    END
  END conv_rx_data[29]
  PIN conv_rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 560.18 0.72 560.38 ;
    END
  END conv_rx_data[2]
  PIN conv_rx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 578.66 0.72 578.86 ;
    END
  END conv_rx_data[30]
  PIN conv_rx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 608.9 0.72 609.1 ;
    END
  END conv_rx_data[31]
  PIN conv_rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 558.5 0.72 558.7 ;
    END
  END conv_rx_data[3]
  PIN conv_rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 577.82 0.72 578.02 ;
    END
  END conv_rx_data[4]
  PIN conv_rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 588.74 0.72 588.94 ;
    END
  END conv_rx_data[5]
  PIN conv_rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 593.78 0.72 593.98 ;
    END
  END conv_rx_data[6]
  PIN conv_rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 576.98 0.72 577.18 ;
    END
  END conv_rx_data[7]
  PIN conv_rx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 600.5 0.72 600.7 ;
    END
  END conv_rx_data[8]
  PIN conv_rx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 599.66 0.72 599.86 ;
    END
  END conv_rx_data[9]
  PIN conv_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 576.14 0.72 576.34 ;
    END
  END conv_rx_valid
  PIN conv_tx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 587.06 0.72 587.26 ;
    END
  END conv_tx_data[0]
  PIN conv_tx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 597.14 0.72 597.34 ;
    END
  END conv_tx_data[10]
  PIN conv_tx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 575.3 0.72 575.5 ;
    END
  END conv_tx_data[11]
  PIN conv_tx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 584.54 0.72 584.74 ;
    END
  END conv_tx_data[12]
  PIN conv_tx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 571.1 0.72 571.3 ;
    END
  END conv_tx_data[13]
  PIN conv_tx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 574.46 0.72 574.66 ;
    END
  END conv_tx_data[14]
  PIN conv_tx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 563.54 0.72 563.74 ;
    END
  END conv_tx_data[15]
  PIN conv_tx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 606.38 0.72 606.58 ;
    END
  END conv_tx_data[16]
  PIN conv_tx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 573.62 0.72 573.82 ;
    END
  END conv_tx_data[17]
  PIN conv_tx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 596.3 0.72 596.5 ;
    END
  END conv_tx_data[18]
  PIN conv_tx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 594.62 0.72 594.82 ;
    END
  END conv_tx_data[19]
  PIN conv_tx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 603.02 0.72 603.22 ;
    END
  END conv_tx_data[1]
  PIN conv_tx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 572.78 0.72 572.98 ;
    END
  END conv_tx_data[20]
  PIN conv_tx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 570.26 0.72 570.46 ;
    END
  END conv_tx_data[21]
  PIN conv_tx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 587.9 0.72 588.1 ;
    END
  END conv_tx_data[22]
  PIN conv_tx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 562.7 0.72 562.9 ;
    END
  END conv_tx_data[23]
  PIN conv_tx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 571.94 0.72 572.14 ;
    END
  END conv_tx_data[24]
  PIN conv_tx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 598.82 0.72 599.02 ;
    END
  END conv_tx_data[25]
  PIN conv_tx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 591.26 0.72 591.46 ;
    END
  END conv_tx_data[26]
  PIN conv_tx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 603.86 0.72 604.06 ;
    END
  END conv_tx_data[27]
  PIN conv_tx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 559.34 0.72 559.54 ;
    END
  END conv_tx_data[28]
  PIN conv_tx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 611.42 0.72 611.62 ;
    END
  END conv_tx_data[29]
  PIN conv_tx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 589.58 0.72 589.78 ;
    END
  END conv_tx_data[2]
  PIN conv_tx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 592.94 0.72 593.14 ;
    END
  END conv_tx_data[30]
  PIN conv_tx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 561.86 0.72 562.06 ;
    END
  END conv_tx_data[31]
  PIN conv_tx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 597.98 0.72 598.18 ;
    END
  END conv_tx_data[3]
  PIN conv_tx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 580.34 0.72 580.54 ;
    END
  END conv_tx_data[4]
  PIN conv_tx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 609.74 0.72 609.94 ;
    END
  END conv_tx_data[5]
  PIN conv_tx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 569.42 0.72 569.62 ;
    END
  END conv_tx_data[6]
  PIN conv_tx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 601.34 0.72 601.54 ;
    END
  END conv_tx_data[7]
  PIN conv_tx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 586.22 0.72 586.42 ;
    END
  END conv_tx_data[8]
  PIN conv_tx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 605.54 0.72 605.74 ;
    END
  END conv_tx_data[9]
  PIN conv_tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 585.38 0.72 585.58 ;
    END
  END conv_tx_valid
  PIN dsp_stop_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  905.18 1225.26 905.38 1225.98 ;
    END
  END dsp_stop_ack
  PIN dsp_stop_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  910.94 1225.26 911.14 1225.98 ;
    END
  END dsp_stop_req
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  921.5 1225.26 921.7 1225.98 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  922.46 1225.26 922.66 1225.98 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  917.66 1225.26 917.86 1225.98 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  920.54 1225.26 920.74 1225.98 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  909.98 1225.26 910.18 1225.98 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  925.34 1225.26 925.54 1225.98 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  916.7 1225.26 916.9 1225.98 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  926.3 1225.26 926.5 1225.98 ;
    END
  END ring_in_data[7]
  PIN ring_in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  927.26 1225.26 927.46 1225.98 ;
    END
  END ring_in_frame
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  909.02 1225.26 909.22 1225.98 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  915.74 1225.26 915.94 1225.98 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  906.14 1225.26 906.34 1225.98 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  904.22 1225.26 904.42 1225.98 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  918.62 1225.26 918.82 1225.98 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  914.78 1225.26 914.98 1225.98 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  931.1 1225.26 931.3 1225.98 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  924.38 1225.26 924.58 1225.98 ;
    END
  END ring_out_data[7]
  PIN ring_out_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  932.06 1225.26 932.26 1225.98 ;
    END
  END ring_out_frame
  PIN rst_conv_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  469.34 1225.26 469.54 1225.98 ;
    END
  END rst_conv_n
  PIN rst_dsp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  913.82 1225.26 914.02 1225.98 ;
    END
  END rst_dsp_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  908.06 1225.26 908.26 1225.98 ;
    END
  END rst_ring_n
  PIN rst_sys_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  470.3 1225.26 470.5 1225.98 ;
    END
  END rst_sys_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1018.46 1225.26 1018.66 1225.98 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1017.5 1225.26 1017.7 1225.98 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1016.54 1225.26 1016.74 1225.98 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1015.58 1225.26 1015.78 1225.98 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1014.62 1225.26 1014.82 1225.98 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1013.66 1225.26 1013.86 1225.98 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1012.7 1225.26 1012.9 1225.98 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1011.74 1225.26 1011.94 1225.98 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1010.78 1225.26 1010.98 1225.98 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  930.14 1225.26 930.34 1225.98 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  933.02 1225.26 933.22 1225.98 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  912.86 1225.26 913.06 1225.98 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  928.22 1225.26 928.42 1225.98 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  933.98 1225.26 934.18 1225.98 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  929.18 1225.26 929.38 1225.98 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  911.9 1225.26 912.1 1225.98 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  907.1 1225.26 907.3 1225.98 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  923.42 1225.26 923.62 1225.98 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1793.46 11.12 1795.66 1213.6 ;
        RECT  1715.28 11.12 1717.48 1213.6 ;
        RECT  1650.28 11.12 1652.48 1213.6 ;
        RECT  1610.18 11.12 1612.38 1213.6 ;
        RECT  1534.58 11.12 1536.78 1213.6 ;
        RECT  1458.98 11.12 1461.18 1213.6 ;
        RECT  1336.08 11.12 1338.28 1213.6 ;
        RECT  1271.08 11.12 1273.28 1213.6 ;
        RECT  1232.18 11.12 1234.38 1213.6 ;
        RECT  1156.58 11.12 1158.78 1213.6 ;
        RECT  1080.98 11.12 1083.18 1213.6 ;
        RECT  1005.38 11.12 1007.58 1213.6 ;
        RECT  929.78 11.12 931.98 1213.6 ;
        RECT  854.18 11.12 856.38 1213.6 ;
        RECT  778.58 11.12 780.78 1213.6 ;
        RECT  702.98 11.12 705.18 1213.6 ;
        RECT  599.14 11.12 601.34 1213.6 ;
        RECT  534.14 11.12 536.34 1213.6 ;
        RECT  400.58 11.12 402.78 1213.6 ;
        RECT  324.98 11.12 327.18 1213.6 ;
        RECT  259.73 11.12 261.93 1213.6 ;
        RECT  194.73 11.12 196.93 1213.6 ;
        RECT  98.18 11.12 100.38 1213.6 ;
        RECT  22.58 11.12 24.78 1213.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1812.4 10.71 1814.6 1214.01 ;
        RECT  1675.28 11.12 1677.48 1213.6 ;
        RECT  1572.38 10.71 1574.58 1214.01 ;
        RECT  1496.78 10.71 1498.98 1214.01 ;
        RECT  1421.18 10.71 1423.38 1214.01 ;
        RECT  1296.08 11.12 1298.28 1213.6 ;
        RECT  1194.38 10.71 1196.58 1214.01 ;
        RECT  1118.78 10.71 1120.98 1214.01 ;
        RECT  1043.18 10.71 1045.38 1214.01 ;
        RECT  967.58 10.71 969.78 1214.01 ;
        RECT  891.98 10.71 894.18 1214.01 ;
        RECT  816.38 10.71 818.58 1214.01 ;
        RECT  740.78 10.71 742.98 1214.01 ;
        RECT  665.18 10.71 667.38 1214.01 ;
        RECT  574.14 11.12 576.34 1213.6 ;
        RECT  438.38 10.71 440.58 1214.01 ;
        RECT  362.78 10.71 364.98 1214.01 ;
        RECT  234.73 11.12 236.93 1214.01 ;
        RECT  60.38 10.71 62.58 1214.01 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 1838.88 1225.98 ;
    LAYER Metal2 ;
     RECT  0 0 1838.88 1225.98 ;
    LAYER Metal3 ;
     RECT  0 0 1838.88 1225.98 ;
    LAYER Metal4 ;
     RECT  0 0 1838.88 1225.98 ;
    LAYER Metal5 ;
     RECT  0 0 1838.88 1225.98 ;
    LAYER TopMetal1 ;
     RECT  0 0 1838.88 1225.98 ;
  END
END canastero_ec
END LIBRARY
