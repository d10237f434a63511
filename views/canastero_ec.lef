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
  SIZE 1833.12 BY 1222.2 ;
  PIN bus_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 671.06 0.72 671.26 ;
    END
  END bus_in_data[0]
  PIN bus_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 610.58 0.72 610.78 ;
    END
  END bus_in_data[10]
  PIN bus_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 611.42 0.72 611.62 ;
    END
  END bus_in_data[11]
  PIN bus_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 612.26 0.72 612.46 ;
    END
  END bus_in_data[12]
  PIN bus_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 613.1 0.72 613.3 ;
    END
  END bus_in_data[13]
  PIN bus_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 613.94 0.72 614.14 ;
    END
  END bus_in_data[14]
  PIN bus_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 614.78 0.72 614.98 ;
    END
  END bus_in_data[15]
  PIN bus_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 615.62 0.72 615.82 ;
    END
  END bus_in_data[16]
  PIN bus_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 616.46 0.72 616.66 ;
    END
  END bus_in_data[17]
  PIN bus_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 617.3 0.72 617.5 ;
    END
  END bus_in_data[18]
  PIN bus_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 618.14 0.72 618.34 ;
    END
  END bus_in_data[19]
  PIN bus_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 618.98 0.72 619.18 ;
    END
  END bus_in_data[1]
  PIN bus_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 619.82 0.72 620.02 ;
    END
  END bus_in_data[20]
  PIN bus_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 620.66 0.72 620.86 ;
    END
  END bus_in_data[21]
  PIN bus_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 621.5 0.72 621.7 ;
    END
  END bus_in_data[22]
  PIN bus_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 622.34 0.72 622.54 ;
    END
  END bus_in_data[23]
  PIN bus_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 623.18 0.72 623.38 ;
    END
  END bus_in_data[24]
  PIN bus_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 624.02 0.72 624.22 ;
    END
  END bus_in_data[25]
  PIN bus_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 624.86 0.72 625.06 ;
    END
  END bus_in_data[26]
  PIN bus_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 625.7 0.72 625.9 ;
    END
  END bus_in_data[27]
  PIN bus_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 626.54 0.72 626.74 ;
    END
  END bus_in_data[28]
  PIN bus_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 627.38 0.72 627.58 ;
    END
  END bus_in_data[29]
  PIN bus_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 628.22 0.72 628.42 ;
    END
  END bus_in_data[2]
  PIN bus_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 629.06 0.72 629.26 ;
    END
  END bus_in_data[30]
  PIN bus_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 629.9 0.72 630.1 ;
    END
  END bus_in_data[31]
  PIN bus_in_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 630.74 0.72 630.94 ;
    END
  END bus_in_data[32]
  PIN bus_in_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 631.58 0.72 631.78 ;
    END
  END bus_in_data[33]
  PIN bus_in_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 632.42 0.72 632.62 ;
    END
  END bus_in_data[34]
  PIN bus_in_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 633.26 0.72 633.46 ;
    END
  END bus_in_data[35]
  PIN bus_in_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 634.1 0.72 634.3 ;
    END
  END bus_in_data[36]
  PIN bus_in_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 634.94 0.72 635.14 ;
    END
  END bus_in_data[37]
  PIN bus_in_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 635.78 0.72 635.98 ;
    END
  END bus_in_data[38]
  PIN bus_in_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 636.62 0.72 636.82 ;
    END
  END bus_in_data[39]
  PIN bus_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 637.46 0.72 637.66 ;
    END
  END bus_in_data[3]
  PIN bus_in_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 638.3 0.72 638.5 ;
    END
  END bus_in_data[40]
  PIN bus_in_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.14 0.72 639.34 ;
    END
  END bus_in_data[41]
  PIN bus_in_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 639.98 0.72 640.18 ;
    END
  END bus_in_data[42]
  PIN bus_in_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 640.82 0.72 641.02 ;
    END
  END bus_in_data[43]
  PIN bus_in_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 641.66 0.72 641.86 ;
    END
  END bus_in_data[44]
  PIN bus_in_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 642.5 0.72 642.7 ;
    END
  END bus_in_data[45]
  PIN bus_in_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 643.34 0.72 643.54 ;
    END
  END bus_in_data[46]
  PIN bus_in_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 644.18 0.72 644.38 ;
    END
  END bus_in_data[47]
  PIN bus_in_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 645.02 0.72 645.22 ;
    END
  END bus_in_data[48]
  PIN bus_in_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 645.86 0.72 646.06 ;
    END
  END bus_in_data[49]
  PIN bus_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 646.7 0.72 646.9 ;
    END
  END bus_in_data[4]
  PIN bus_in_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 647.54 0.72 647.74 ;
    END
  END bus_in_data[50]
  PIN bus_in_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 648.38 0.72 648.58 ;
    END
  END bus_in_data[51]
  PIN bus_in_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 649.22 0.72 649.42 ;
    END
  END bus_in_data[52]
  PIN bus_in_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 650.06 0.72 650.26 ;
    END
  END bus_in_data[53]
  PIN bus_in_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 650.9 0.72 651.1 ;
    END
  END bus_in_data[54]
  PIN bus_in_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 651.74 0.72 651.94 ;
    END
  END bus_in_data[55]
  PIN bus_in_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 652.58 0.72 652.78 ;
    END
  END bus_in_data[56]
  PIN bus_in_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 653.42 0.72 653.62 ;
    END
  END bus_in_data[57]
  PIN bus_in_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 654.26 0.72 654.46 ;
    END
  END bus_in_data[58]
  PIN bus_in_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 655.1 0.72 655.3 ;
    END
  END bus_in_data[59]
  PIN bus_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 655.94 0.72 656.14 ;
    END
  END bus_in_data[5]
  PIN bus_in_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 656.78 0.72 656.98 ;
    END
  END bus_in_data[60]
  PIN bus_in_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 657.62 0.72 657.82 ;
    END
  END bus_in_data[61]
  PIN bus_in_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 658.46 0.72 658.66 ;
    END
  END bus_in_data[62]
  PIN bus_in_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 659.3 0.72 659.5 ;
    END
  END bus_in_data[63]
  PIN bus_in_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.14 0.72 660.34 ;
    END
  END bus_in_data[64]
  PIN bus_in_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 660.98 0.72 661.18 ;
    END
  END bus_in_data[65]
  PIN bus_in_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 661.82 0.72 662.02 ;
    END
  END bus_in_data[66]
  PIN bus_in_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 662.66 0.72 662.86 ;
    END
  END bus_in_data[67]
  PIN bus_in_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 663.5 0.72 663.7 ;
    END
  END bus_in_data[68]
  PIN bus_in_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 664.34 0.72 664.54 ;
    END
  END bus_in_data[69]
  PIN bus_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 665.18 0.72 665.38 ;
    END
  END bus_in_data[6]
  PIN bus_in_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 666.02 0.72 666.22 ;
    END
  END bus_in_data[70]
  PIN bus_in_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 666.86 0.72 667.06 ;
    END
  END bus_in_data[71]
  PIN bus_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 667.7 0.72 667.9 ;
    END
  END bus_in_data[7]
  PIN bus_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 668.54 0.72 668.74 ;
    END
  END bus_in_data[8]
  PIN bus_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 669.38 0.72 669.58 ;
    END
  END bus_in_data[9]
  PIN bus_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 670.22 0.72 670.42 ;
    END
  END bus_in_valid
  PIN bus_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 566.9 1833.12 567.1 ;
    END
  END bus_out_data[0]
  PIN bus_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 645.86 1833.12 646.06 ;
    END
  END bus_out_data[10]
  PIN bus_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 633.26 1833.12 633.46 ;
    END
  END bus_out_data[11]
  PIN bus_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 624.86 1833.12 625.06 ;
    END
  END bus_out_data[12]
  PIN bus_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 608.9 1833.12 609.1 ;
    END
  END bus_out_data[13]
  PIN bus_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 634.1 1833.12 634.3 ;
    END
  END bus_out_data[14]
  PIN bus_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 612.26 1833.12 612.46 ;
    END
  END bus_out_data[15]
  PIN bus_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 607.22 1833.12 607.42 ;
    END
  END bus_out_data[16]
  PIN bus_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 606.38 1833.12 606.58 ;
    END
  END bus_out_data[17]
  PIN bus_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 605.54 1833.12 605.74 ;
    END
  END bus_out_data[18]
  PIN bus_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 634.94 1833.12 635.14 ;
    END
  END bus_out_data[19]
  PIN bus_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 604.7 1833.12 604.9 ;
    END
  END bus_out_data[1]
  PIN bus_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 603.86 1833.12 604.06 ;
    END
  END bus_out_data[20]
  PIN bus_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 646.7 1833.12 646.9 ;
    END
  END bus_out_data[21]
  PIN bus_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 651.74 1833.12 651.94 ;
    END
  END bus_out_data[22]
  PIN bus_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 635.78 1833.12 635.98 ;
    END
  END bus_out_data[23]
  PIN bus_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 601.34 1833.12 601.54 ;
    END
  END bus_out_data[24]
  PIN bus_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 620.66 1833.12 620.86 ;
    END
  END bus_out_data[25]
  PIN bus_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 614.78 1833.12 614.98 ;
    END
  END bus_out_data[26]
  PIN bus_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 599.66 1833.12 599.86 ;
    END
  END bus_out_data[27]
  PIN bus_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 636.62 1833.12 636.82 ;
    END
  END bus_out_data[28]
  PIN bus_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 597.98 1833.12 598.18 ;
    END
  END bus_out_data[29]
  PIN bus_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 615.62 1833.12 615.82 ;
    END
  END bus_out_data[2]
  PIN bus_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 600.5 1833.12 600.7 ;
    END
  END bus_out_data[30]
  PIN bus_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 596.3 1833.12 596.5 ;
    END
  END bus_out_data[31]
  PIN bus_out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 637.46 1833.12 637.66 ;
    END
  END bus_out_data[32]
  PIN bus_out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 616.46 1833.12 616.66 ;
    END
  END bus_out_data[33]
  PIN bus_out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 647.54 1833.12 647.74 ;
    END
  END bus_out_data[34]
  PIN bus_out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 593.78 1833.12 593.98 ;
    END
  END bus_out_data[35]
  PIN bus_out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 592.94 1833.12 593.14 ;
    END
  END bus_out_data[36]
  PIN bus_out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 638.3 1833.12 638.5 ;
    END
  END bus_out_data[37]
  PIN bus_out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 592.1 1833.12 592.3 ;
    END
  END bus_out_data[38]
  PIN bus_out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 591.26 1833.12 591.46 ;
    END
  END bus_out_data[39]
  PIN bus_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 654.26 1833.12 654.46 ;
    END
  END bus_out_data[3]
  PIN bus_out_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 618.14 1833.12 618.34 ;
    END
  END bus_out_data[40]
  PIN bus_out_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 639.14 1833.12 639.34 ;
    END
  END bus_out_data[41]
  PIN bus_out_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 588.74 1833.12 588.94 ;
    END
  END bus_out_data[42]
  PIN bus_out_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 587.9 1833.12 588.1 ;
    END
  END bus_out_data[43]
  PIN bus_out_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 618.98 1833.12 619.18 ;
    END
  END bus_out_data[44]
  PIN bus_out_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 587.06 1833.12 587.26 ;
    END
  END bus_out_data[45]
  PIN bus_out_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 639.98 1833.12 640.18 ;
    END
  END bus_out_data[46]
  PIN bus_out_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 648.38 1833.12 648.58 ;
    END
  END bus_out_data[47]
  PIN bus_out_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 619.82 1833.12 620.02 ;
    END
  END bus_out_data[48]
  PIN bus_out_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 652.58 1833.12 652.78 ;
    END
  END bus_out_data[49]
  PIN bus_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 583.7 1833.12 583.9 ;
    END
  END bus_out_data[4]
  PIN bus_out_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 582.86 1833.12 583.06 ;
    END
  END bus_out_data[50]
  PIN bus_out_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 640.82 1833.12 641.02 ;
    END
  END bus_out_data[51]
  PIN bus_out_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 582.02 1833.12 582.22 ;
    END
  END bus_out_data[52]
  PIN bus_out_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 603.02 1833.12 603.22 ;
    END
  END bus_out_data[53]
  PIN bus_out_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 580.34 1833.12 580.54 ;
    END
  END bus_out_data[54]
  PIN bus_out_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 621.5 1833.12 621.7 ;
    END
  END bus_out_data[55]
  PIN bus_out_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 579.5 1833.12 579.7 ;
    END
  END bus_out_data[56]
  PIN bus_out_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 594.62 1833.12 594.82 ;
    END
  END bus_out_data[57]
  PIN bus_out_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 586.22 1833.12 586.42 ;
    END
  END bus_out_data[58]
  PIN bus_out_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 622.34 1833.12 622.54 ;
    END
  END bus_out_data[59]
  PIN bus_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 649.22 1833.12 649.42 ;
    END
  END bus_out_data[5]
  PIN bus_out_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 589.58 1833.12 589.78 ;
    END
  END bus_out_data[60]
  PIN bus_out_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 641.66 1833.12 641.86 ;
    END
  END bus_out_data[61]
  PIN bus_out_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 623.18 1833.12 623.38 ;
    END
  END bus_out_data[62]
  PIN bus_out_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 576.98 1833.12 577.18 ;
    END
  END bus_out_data[63]
  PIN bus_out_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 595.46 1833.12 595.66 ;
    END
  END bus_out_data[64]
  PIN bus_out_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 613.94 1833.12 614.14 ;
    END
  END bus_out_data[65]
  PIN bus_out_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 624.02 1833.12 624.22 ;
    END
  END bus_out_data[66]
  PIN bus_out_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 598.82 1833.12 599.02 ;
    END
  END bus_out_data[67]
  PIN bus_out_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 575.3 1833.12 575.5 ;
    END
  END bus_out_data[68]
  PIN bus_out_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 602.18 1833.12 602.38 ;
    END
  END bus_out_data[69]
  PIN bus_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 642.5 1833.12 642.7 ;
    END
  END bus_out_data[6]
  PIN bus_out_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 655.1 1833.12 655.3 ;
    END
  END bus_out_data[70]
  PIN bus_out_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 577.82 1833.12 578.02 ;
    END
  END bus_out_data[71]
  PIN bus_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 608.06 1833.12 608.26 ;
    END
  END bus_out_data[7]
  PIN bus_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 625.7 1833.12 625.9 ;
    END
  END bus_out_data[8]
  PIN bus_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 574.46 1833.12 574.66 ;
    END
  END bus_out_data[9]
  PIN bus_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 610.58 1833.12 610.78 ;
    END
  END bus_out_valid
  PIN canc_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 650.06 1833.12 650.26 ;
    END
  END canc_data[0]
  PIN canc_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 626.54 1833.12 626.74 ;
    END
  END canc_data[10]
  PIN canc_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 572.78 1833.12 572.98 ;
    END
  END canc_data[11]
  PIN canc_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 573.62 1833.12 573.82 ;
    END
  END canc_data[12]
  PIN canc_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 609.74 1833.12 609.94 ;
    END
  END canc_data[13]
  PIN canc_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 627.38 1833.12 627.58 ;
    END
  END canc_data[14]
  PIN canc_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 643.34 1833.12 643.54 ;
    END
  END canc_data[15]
  PIN canc_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 571.1 1833.12 571.3 ;
    END
  END canc_data[16]
  PIN canc_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 581.18 1833.12 581.38 ;
    END
  END canc_data[17]
  PIN canc_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 628.22 1833.12 628.42 ;
    END
  END canc_data[18]
  PIN canc_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 613.1 1833.12 613.3 ;
    END
  END canc_data[19]
  PIN canc_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 653.42 1833.12 653.62 ;
    END
  END canc_data[1]
  PIN canc_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 597.14 1833.12 597.34 ;
    END
  END canc_data[20]
  PIN canc_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 629.06 1833.12 629.26 ;
    END
  END canc_data[21]
  PIN canc_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 570.26 1833.12 570.46 ;
    END
  END canc_data[22]
  PIN canc_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 571.94 1833.12 572.14 ;
    END
  END canc_data[23]
  PIN canc_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 644.18 1833.12 644.38 ;
    END
  END canc_data[24]
  PIN canc_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 629.9 1833.12 630.1 ;
    END
  END canc_data[25]
  PIN canc_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 568.58 1833.12 568.78 ;
    END
  END canc_data[26]
  PIN canc_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 578.66 1833.12 578.86 ;
    END
  END canc_data[27]
  PIN canc_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 584.54 1833.12 584.74 ;
    END
  END canc_data[28]
  PIN canc_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 630.74 1833.12 630.94 ;
    END
  END canc_data[29]
  PIN canc_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 585.38 1833.12 585.58 ;
    END
  END canc_data[2]
  PIN canc_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 567.74 1833.12 567.94 ;
    END
  END canc_data[30]
  PIN canc_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 645.02 1833.12 645.22 ;
    END
  END canc_data[31]
  PIN canc_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 631.58 1833.12 631.78 ;
    END
  END canc_data[3]
  PIN canc_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 650.9 1833.12 651.1 ;
    END
  END canc_data[4]
  PIN canc_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 590.42 1833.12 590.62 ;
    END
  END canc_data[5]
  PIN canc_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 611.42 1833.12 611.62 ;
    END
  END canc_data[6]
  PIN canc_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 632.42 1833.12 632.62 ;
    END
  END canc_data[7]
  PIN canc_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 576.14 1833.12 576.34 ;
    END
  END canc_data[8]
  PIN canc_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 569.42 1833.12 569.62 ;
    END
  END canc_data[9]
  PIN canc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1832.4 617.3 1833.12 617.5 ;
    END
  END canc_valid
  PIN clk_conv
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  466.46 1221.48 466.66 1222.2 ;
    END
  END clk_conv
  PIN clk_dsp
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  916.65 1221.6 916.95 1222.2 ;
    END
  END clk_dsp
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  932.06 1221.48 932.26 1222.2 ;
    END
  END clk_ring
  PIN clk_sys
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  469.34 1221.48 469.54 1222.2 ;
    END
  END clk_sys
  PIN conv_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 555.14 0.72 555.34 ;
    END
  END conv_rx_data[0]
  PIN conv_rx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 566.06 0.72 566.26 ;
    END
  END conv_rx_data[10]
  PIN conv_rx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 564.38 0.72 564.58 ;
    END
  END conv_rx_data[11]
  PIN conv_rx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 592.94 0.72 593.14 ;
    END
  END conv_rx_data[12]
  PIN conv_rx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 609.74 0.72 609.94 ;
    END
  END conv_rx_data[13]
  PIN conv_rx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 565.22 0.72 565.42 ;
    END
  END conv_rx_data[14]
  PIN conv_rx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 587.9 0.72 588.1 ;
    END
  END conv_rx_data[15]
  PIN conv_rx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 604.7 0.72 604.9 ;
    END
  END conv_rx_data[16]
  PIN conv_rx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 580.34 0.72 580.54 ;
    END
  END conv_rx_data[17]
  PIN conv_rx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 558.5 0.72 558.7 ;
    END
  END conv_rx_data[18]
  PIN conv_rx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 608.06 0.72 608.26 ;
    END
  END conv_rx_data[19]
  PIN conv_rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 579.5 0.72 579.7 ;
    END
  END conv_rx_data[1]
  PIN conv_rx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 599.66 0.72 599.86 ;
    END
  END conv_rx_data[20]
  PIN conv_rx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 563.54 0.72 563.74 ;
    END
  END conv_rx_data[21]
  PIN conv_rx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 578.66 0.72 578.86 ;
    END
  END conv_rx_data[22]
  PIN conv_rx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 589.58 0.72 589.78 ;
    END
  END conv_rx_data[23]
  PIN conv_rx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 562.7 0.72 562.9 ;
    END
  END conv_rx_data[24]
  PIN conv_rx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 561.86 0.72 562.06 ;
    END
  END conv_rx_data[25]
  PIN conv_rx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 605.54 0.72 605.74 ;
    END
  END conv_rx_data[26]
  PIN conv_rx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 602.18 0.72 602.38 ;
    END
  END conv_rx_data[27]
  PIN conv_rx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 576.98 0.72 577.18 ;
    END
  END conv_rx_data[28]
  PIN conv_rx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 581.18 0.72 581.38 ;
    END
  END conv_rx_data[29]
  PIN conv_rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 557.66 0.72 557.86 ;
    END
  END conv_rx_data[2]
  PIN conv_rx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 576.14 0.72 576.34 ;
    END
  END conv_rx_data[30]
  PIN conv_rx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 606.38 0.72 606.58 ;
    END
  END conv_rx_data[31]
  PIN conv_rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 555.98 0.72 556.18 ;
    END
  END conv_rx_data[3]
  PIN conv_rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 575.3 0.72 575.5 ;
    END
  END conv_rx_data[4]
  PIN conv_rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 586.22 0.72 586.42 ;
    END
  END conv_rx_data[5]
  PIN conv_rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 591.26 0.72 591.46 ;
    END
  END conv_rx_data[6]
  PIN conv_rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 574.46 0.72 574.66 ;
    END
  END conv_rx_data[7]
  PIN conv_rx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 597.98 0.72 598.18 ;
    END
  END conv_rx_data[8]
  PIN conv_rx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 597.14 0.72 597.34 ;
    END
  END conv_rx_data[9]
  PIN conv_rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 573.62 0.72 573.82 ;
    END
  END conv_rx_valid
  PIN conv_tx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 584.54 0.72 584.74 ;
    END
  END conv_tx_data[0]
  PIN conv_tx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 594.62 0.72 594.82 ;
    END
  END conv_tx_data[10]
  PIN conv_tx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 572.78 0.72 572.98 ;
    END
  END conv_tx_data[11]
  PIN conv_tx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 582.02 0.72 582.22 ;
    END
  END conv_tx_data[12]
  PIN conv_tx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 568.58 0.72 568.78 ;
    END
  END conv_tx_data[13]
  PIN conv_tx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 571.94 0.72 572.14 ;
    END
  END conv_tx_data[14]
  PIN conv_tx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 561.02 0.72 561.22 ;
    END
  END conv_tx_data[15]
  PIN conv_tx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 603.86 0.72 604.06 ;
    END
  END conv_tx_data[16]
  PIN conv_tx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 571.1 0.72 571.3 ;
    END
  END conv_tx_data[17]
  PIN conv_tx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 593.78 0.72 593.98 ;
    END
  END conv_tx_data[18]
  PIN conv_tx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 592.1 0.72 592.3 ;
    END
  END conv_tx_data[19]
  PIN conv_tx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 600.5 0.72 600.7 ;
    END
  END conv_tx_data[1]
  PIN conv_tx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 570.26 0.72 570.46 ;
    END
  END conv_tx_data[20]
  PIN conv_tx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 567.74 0.72 567.94 ;
    END
  END conv_tx_data[21]
  PIN conv_tx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 585.38 0.72 585.58 ;
    END
  END conv_tx_data[22]
  PIN conv_tx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 560.18 0.72 560.38 ;
    END
  END conv_tx_data[23]
  PIN conv_tx_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 569.42 0.72 569.62 ;
    END
  END conv_tx_data[24]
  PIN conv_tx_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 596.3 0.72 596.5 ;
    END
  END conv_tx_data[25]
  PIN conv_tx_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 588.74 0.72 588.94 ;
    END
  END conv_tx_data[26]
  PIN conv_tx_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 601.34 0.72 601.54 ;
    END
  END conv_tx_data[27]
  PIN conv_tx_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 556.82 0.72 557.02 ;
    END
  END conv_tx_data[28]
  PIN conv_tx_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 608.9 0.72 609.1 ;
    END
  END conv_tx_data[29]
  PIN conv_tx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 587.06 0.72 587.26 ;
    END
  END conv_tx_data[2]
  PIN conv_tx_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 590.42 0.72 590.62 ;
    END
  END conv_tx_data[30]
  PIN conv_tx_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 559.34 0.72 559.54 ;
    END
  END conv_tx_data[31]
  PIN conv_tx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 595.46 0.72 595.66 ;
    END
  END conv_tx_data[3]
  PIN conv_tx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 577.82 0.72 578.02 ;
    END
  END conv_tx_data[4]
  PIN conv_tx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 607.22 0.72 607.42 ;
    END
  END conv_tx_data[5]
  PIN conv_tx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 566.9 0.72 567.1 ;
    END
  END conv_tx_data[6]
  PIN conv_tx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 598.82 0.72 599.02 ;
    END
  END conv_tx_data[7]
  PIN conv_tx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 583.7 0.72 583.9 ;
    END
  END conv_tx_data[8]
  PIN conv_tx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 603.02 0.72 603.22 ;
    END
  END conv_tx_data[9]
  PIN conv_tx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 582.86 0.72 583.06 ;
    END
  END conv_tx_valid
  PIN dsp_stop_ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  902.3 1221.48 902.5 1222.2 ;
    END
  END dsp_stop_ack
  PIN dsp_stop_req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  908.06 1221.48 908.26 1222.2 ;
    END
  END dsp_stop_req
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  918.62 1221.48 918.82 1222.2 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  919.58 1221.48 919.78 1222.2 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  914.78 1221.48 914.98 1222.2 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  917.66 1221.48 917.86 1222.2 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  907.1 1221.48 907.3 1222.2 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  922.46 1221.48 922.66 1222.2 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  913.82 1221.48 914.02 1222.2 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  923.42 1221.48 923.62 1222.2 ;
    END
  END ring_in_data[7]
  PIN ring_in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  924.38 1221.48 924.58 1222.2 ;
    END
  END ring_in_frame
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  906.14 1221.48 906.34 1222.2 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  912.86 1221.48 913.06 1222.2 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  903.26 1221.48 903.46 1222.2 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  901.34 1221.48 901.54 1222.2 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  915.74 1221.48 915.94 1222.2 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  911.9 1221.48 912.1 1222.2 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  928.22 1221.48 928.42 1222.2 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  921.5 1221.48 921.7 1222.2 ;
    END
  END ring_out_data[7]
  PIN ring_out_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  929.18 1221.48 929.38 1222.2 ;
    END
  END ring_out_frame
  PIN rst_conv_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  467.42 1221.48 467.62 1222.2 ;
    END
  END rst_conv_n
  PIN rst_dsp_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  910.94 1221.48 911.14 1222.2 ;
    END
  END rst_dsp_n
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  905.18 1221.48 905.38 1222.2 ;
    END
  END rst_ring_n
  PIN rst_sys_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  468.38 1221.48 468.58 1222.2 ;
    END
  END rst_sys_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1015.58 1221.48 1015.78 1222.2 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1014.62 1221.48 1014.82 1222.2 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1013.66 1221.48 1013.86 1222.2 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1012.7 1221.48 1012.9 1222.2 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1011.74 1221.48 1011.94 1222.2 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1010.78 1221.48 1010.98 1222.2 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1009.82 1221.48 1010.02 1222.2 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1008.86 1221.48 1009.06 1222.2 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1007.9 1221.48 1008.1 1222.2 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  927.26 1221.48 927.46 1222.2 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  930.14 1221.48 930.34 1222.2 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  909.98 1221.48 910.18 1222.2 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  925.34 1221.48 925.54 1222.2 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  931.1 1221.48 931.3 1222.2 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  926.3 1221.48 926.5 1222.2 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  909.02 1221.48 909.22 1222.2 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  904.22 1221.48 904.42 1222.2 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  920.54 1221.48 920.74 1222.2 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1787.7 11.12 1789.9 1210.23 ;
        RECT  1709.52 11.12 1711.72 1209.82 ;
        RECT  1644.52 11.12 1646.72 1209.82 ;
        RECT  1610.18 11.12 1612.38 1210.23 ;
        RECT  1534.58 11.12 1536.78 1210.23 ;
        RECT  1458.98 11.12 1461.18 1210.23 ;
        RECT  1332.24 11.12 1334.44 1209.82 ;
        RECT  1267.24 11.12 1269.44 1209.82 ;
        RECT  1232.18 11.12 1234.38 1210.23 ;
        RECT  1156.58 11.12 1158.78 1210.23 ;
        RECT  1080.98 11.12 1083.18 1210.23 ;
        RECT  1005.38 11.12 1007.58 1210.23 ;
        RECT  929.78 11.12 931.98 1210.23 ;
        RECT  854.18 11.12 856.38 1210.23 ;
        RECT  778.58 11.12 780.78 1210.23 ;
        RECT  702.98 11.12 705.18 1210.23 ;
        RECT  627.38 11.12 629.58 1209.82 ;
        RECT  597.22 11.12 599.42 1209.82 ;
        RECT  532.22 11.12 534.42 1209.82 ;
        RECT  400.58 11.12 402.78 1210.23 ;
        RECT  324.98 11.12 327.18 1210.23 ;
        RECT  260.69 11.12 262.89 1210.23 ;
        RECT  195.69 11.12 197.89 1210.23 ;
        RECT  98.18 11.12 100.38 1210.23 ;
        RECT  22.58 11.12 24.78 1210.23 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1806.64 10.71 1808.84 1209.82 ;
        RECT  1669.52 11.12 1671.72 1209.82 ;
        RECT  1572.38 10.71 1574.58 1209.82 ;
        RECT  1496.78 10.71 1498.98 1209.82 ;
        RECT  1421.18 10.71 1423.38 1209.82 ;
        RECT  1292.24 11.12 1294.44 1209.82 ;
        RECT  1194.38 10.71 1196.58 1209.82 ;
        RECT  1118.78 10.71 1120.98 1209.82 ;
        RECT  1043.18 10.71 1045.38 1209.82 ;
        RECT  967.58 10.71 969.78 1209.82 ;
        RECT  891.98 10.71 894.18 1209.82 ;
        RECT  816.38 10.71 818.58 1209.82 ;
        RECT  740.78 10.71 742.98 1209.82 ;
        RECT  665.18 10.71 667.38 1209.82 ;
        RECT  572.22 11.12 574.42 1209.82 ;
        RECT  438.38 10.71 440.58 1209.82 ;
        RECT  362.78 10.71 364.98 1209.82 ;
        RECT  235.69 11.12 237.89 1209.82 ;
        RECT  60.38 10.71 62.58 1209.82 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 1833.12 1222.2 ;
    LAYER Metal2 ;
     RECT  0 0 1833.12 1222.2 ;
    LAYER Metal3 ;
     RECT  0 0 1833.12 1222.2 ;
    LAYER Metal4 ;
     RECT  0 0 1833.12 1222.2 ;
    LAYER Metal5 ;
     RECT  0 0 1833.12 1222.2 ;
    LAYER TopMetal1 ;
     RECT  0 0 1833.12 1222.2 ;
  END
END canastero_ec
END LIBRARY
