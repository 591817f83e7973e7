# uaru_fec abstract, made by flow/handoff_lef.tcl from run 32, commit aaad382 (database key 8cd0452addb0)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO uaru_fec
  CLASS BLOCK ;
  FOREIGN uaru_fec 0 0 ;
  ORIGIN 0 0 ;
  SIZE 232.092 BY 154.710 ;
  SYMMETRY X Y ;
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.176 0.000 22.200 0.084 ;
    END
  END bist_done
  PIN bist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.984 0.000 22.008 0.084 ;
    END
  END bist_fail[0]
  PIN bist_fail[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.408 0.000 21.432 0.084 ;
    END
  END bist_fail[1]
  PIN bist_fail[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.216 0.000 21.240 0.084 ;
    END
  END bist_fail[2]
  PIN bist_fail[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.024 0.000 21.048 0.084 ;
    END
  END bist_fail[3]
  PIN bist_fail[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.832 0.000 20.856 0.084 ;
    END
  END bist_fail[4]
  PIN bist_fail[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.640 0.000 20.664 0.084 ;
    END
  END bist_fail[5]
  PIN bist_fail[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.448 0.000 20.472 0.084 ;
    END
  END bist_fail[6]
  PIN bist_fail[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.256 0.000 20.280 0.084 ;
    END
  END bist_fail[7]
  PIN bist_fail[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.064 0.000 20.088 0.084 ;
    END
  END bist_fail[8]
  PIN bist_fail[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.872 0.000 19.896 0.084 ;
    END
  END bist_fail[9]
  PIN bist_fail[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.792 0.000 21.816 0.084 ;
    END
  END bist_fail[10]
  PIN bist_fail[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.600 0.000 21.624 0.084 ;
    END
  END bist_fail[11]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 3.984 0.000 4.008 0.084 ;
    END
  END clk
  PIN ing_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 47.328 0.084 47.352 ;
    END
  END ing_data[0]
  PIN ing_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 46.752 0.084 46.776 ;
    END
  END ing_data[1]
  PIN ing_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 46.944 0.084 46.968 ;
    END
  END ing_data[2]
  PIN ing_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 47.904 0.084 47.928 ;
    END
  END ing_data[3]
  PIN ing_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 48.288 0.084 48.312 ;
    END
  END ing_data[4]
  PIN ing_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 90.912 0.084 90.936 ;
    END
  END ing_data[5]
  PIN ing_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 109.344 0.084 109.368 ;
    END
  END ing_data[6]
  PIN ing_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 108.960 0.084 108.984 ;
    END
  END ing_data[7]
  PIN ing_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 51.168 0.084 51.192 ;
    END
  END ing_data[8]
  PIN ing_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 51.360 0.084 51.384 ;
    END
  END ing_data[9]
  PIN ing_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 46.176 0.084 46.200 ;
    END
  END ing_data[10]
  PIN ing_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 46.368 0.084 46.392 ;
    END
  END ing_data[11]
  PIN ing_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 46.560 0.084 46.584 ;
    END
  END ing_data[12]
  PIN ing_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 47.520 0.084 47.544 ;
    END
  END ing_data[13]
  PIN ing_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 47.136 0.084 47.160 ;
    END
  END ing_data[14]
  PIN ing_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 47.712 0.084 47.736 ;
    END
  END ing_data[15]
  PIN ing_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 44.832 0.084 44.856 ;
    END
  END ing_data[16]
  PIN ing_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 45.024 0.084 45.048 ;
    END
  END ing_data[17]
  PIN ing_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 43.488 0.084 43.512 ;
    END
  END ing_data[18]
  PIN ing_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 43.296 0.084 43.320 ;
    END
  END ing_data[19]
  PIN ing_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 45.216 0.084 45.240 ;
    END
  END ing_data[20]
  PIN ing_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 45.408 0.084 45.432 ;
    END
  END ing_data[21]
  PIN ing_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 44.256 0.084 44.280 ;
    END
  END ing_data[22]
  PIN ing_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 43.680 0.084 43.704 ;
    END
  END ing_data[23]
  PIN ing_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 44.064 0.084 44.088 ;
    END
  END ing_data[24]
  PIN ing_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 43.104 0.084 43.128 ;
    END
  END ing_data[25]
  PIN ing_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 45.600 0.084 45.624 ;
    END
  END ing_data[26]
  PIN ing_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 43.872 0.084 43.896 ;
    END
  END ing_data[27]
  PIN ing_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 45.792 0.084 45.816 ;
    END
  END ing_data[28]
  PIN ing_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 44.448 0.084 44.472 ;
    END
  END ing_data[29]
  PIN ing_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 45.984 0.084 46.008 ;
    END
  END ing_data[30]
  PIN ing_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 44.640 0.084 44.664 ;
    END
  END ing_data[31]
  PIN ing_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 51.936 0.084 51.960 ;
    END
  END ing_data[32]
  PIN ing_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 51.744 0.084 51.768 ;
    END
  END ing_data[33]
  PIN ing_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 52.320 0.084 52.344 ;
    END
  END ing_data[34]
  PIN ing_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 53.664 0.084 53.688 ;
    END
  END ing_data[35]
  PIN ing_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 53.856 0.084 53.880 ;
    END
  END ing_data[36]
  PIN ing_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 54.240 0.084 54.264 ;
    END
  END ing_data[37]
  PIN ing_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 54.048 0.084 54.072 ;
    END
  END ing_data[38]
  PIN ing_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 53.472 0.084 53.496 ;
    END
  END ing_data[39]
  PIN ing_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 50.784 0.084 50.808 ;
    END
  END ing_data[40]
  PIN ing_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 50.208 0.084 50.232 ;
    END
  END ing_data[41]
  PIN ing_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 50.592 0.084 50.616 ;
    END
  END ing_data[42]
  PIN ing_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 50.016 0.084 50.040 ;
    END
  END ing_data[43]
  PIN ing_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 49.248 0.084 49.272 ;
    END
  END ing_data[44]
  PIN ing_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 49.440 0.084 49.464 ;
    END
  END ing_data[45]
  PIN ing_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 49.632 0.084 49.656 ;
    END
  END ing_data[46]
  PIN ing_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 49.824 0.084 49.848 ;
    END
  END ing_data[47]
  PIN ing_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 48.096 0.084 48.120 ;
    END
  END ing_data[48]
  PIN ing_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 91.680 0.084 91.704 ;
    END
  END ing_data[49]
  PIN ing_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 48.480 0.084 48.504 ;
    END
  END ing_data[50]
  PIN ing_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 108.768 0.084 108.792 ;
    END
  END ing_data[51]
  PIN ing_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 48.672 0.084 48.696 ;
    END
  END ing_data[52]
  PIN ing_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 92.064 0.084 92.088 ;
    END
  END ing_data[53]
  PIN ing_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 94.176 0.084 94.200 ;
    END
  END ing_data[54]
  PIN ing_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 109.152 0.084 109.176 ;
    END
  END ing_data[55]
  PIN ing_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 48.864 0.084 48.888 ;
    END
  END ing_data[56]
  PIN ing_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 49.056 0.084 49.080 ;
    END
  END ing_data[57]
  PIN ing_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 93.024 0.084 93.048 ;
    END
  END ing_data[58]
  PIN ing_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 93.600 0.084 93.624 ;
    END
  END ing_data[59]
  PIN ing_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 50.400 0.084 50.424 ;
    END
  END ing_data[60]
  PIN ing_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 109.920 0.084 109.944 ;
    END
  END ing_data[61]
  PIN ing_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 50.976 0.084 51.000 ;
    END
  END ing_data[62]
  PIN ing_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 111.264 0.084 111.288 ;
    END
  END ing_data[63]
  PIN ing_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 51.552 0.084 51.576 ;
    END
  END ing_first
  PIN ing_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 52.128 0.084 52.152 ;
    END
  END ing_last
  PIN ing_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 52.512 0.084 52.536 ;
    END
  END ing_ready
  PIN ing_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 52.704 0.084 52.728 ;
    END
  END ing_valid
  PIN ret_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 47.328 232.092 47.352 ;
    END
  END ret_data[0]
  PIN ret_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 55.776 232.092 55.800 ;
    END
  END ret_data[1]
  PIN ret_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 54.816 232.092 54.840 ;
    END
  END ret_data[2]
  PIN ret_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 55.968 232.092 55.992 ;
    END
  END ret_data[3]
  PIN ret_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 56.160 232.092 56.184 ;
    END
  END ret_data[4]
  PIN ret_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 56.544 232.092 56.568 ;
    END
  END ret_data[5]
  PIN ret_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 56.928 232.092 56.952 ;
    END
  END ret_data[6]
  PIN ret_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 57.696 232.092 57.720 ;
    END
  END ret_data[7]
  PIN ret_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 57.504 232.092 57.528 ;
    END
  END ret_data[8]
  PIN ret_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 54.624 232.092 54.648 ;
    END
  END ret_data[9]
  PIN ret_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 55.008 232.092 55.032 ;
    END
  END ret_data[10]
  PIN ret_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 55.200 232.092 55.224 ;
    END
  END ret_data[11]
  PIN ret_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 61.536 232.092 61.560 ;
    END
  END ret_data[12]
  PIN ret_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 62.112 232.092 62.136 ;
    END
  END ret_data[13]
  PIN ret_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 62.496 232.092 62.520 ;
    END
  END ret_data[14]
  PIN ret_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 62.304 232.092 62.328 ;
    END
  END ret_data[15]
  PIN ret_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 62.688 232.092 62.712 ;
    END
  END ret_data[16]
  PIN ret_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 62.880 232.092 62.904 ;
    END
  END ret_data[17]
  PIN ret_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 63.072 232.092 63.096 ;
    END
  END ret_data[18]
  PIN ret_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 61.920 232.092 61.944 ;
    END
  END ret_data[19]
  PIN ret_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 61.728 232.092 61.752 ;
    END
  END ret_data[20]
  PIN ret_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 63.264 232.092 63.288 ;
    END
  END ret_data[21]
  PIN ret_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 63.456 232.092 63.480 ;
    END
  END ret_data[22]
  PIN ret_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 61.344 232.092 61.368 ;
    END
  END ret_data[23]
  PIN ret_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 63.648 232.092 63.672 ;
    END
  END ret_data[24]
  PIN ret_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 61.152 232.092 61.176 ;
    END
  END ret_data[25]
  PIN ret_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 60.960 232.092 60.984 ;
    END
  END ret_data[26]
  PIN ret_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 60.768 232.092 60.792 ;
    END
  END ret_data[27]
  PIN ret_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 63.840 232.092 63.864 ;
    END
  END ret_data[28]
  PIN ret_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 60.576 232.092 60.600 ;
    END
  END ret_data[29]
  PIN ret_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 46.368 232.092 46.392 ;
    END
  END ret_data[30]
  PIN ret_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 45.408 232.092 45.432 ;
    END
  END ret_data[31]
  PIN ret_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 45.024 232.092 45.048 ;
    END
  END ret_data[32]
  PIN ret_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 44.832 232.092 44.856 ;
    END
  END ret_data[33]
  PIN ret_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 44.256 232.092 44.280 ;
    END
  END ret_data[34]
  PIN ret_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 45.216 232.092 45.240 ;
    END
  END ret_data[35]
  PIN ret_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 43.104 232.092 43.128 ;
    END
  END ret_data[36]
  PIN ret_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 44.448 232.092 44.472 ;
    END
  END ret_data[37]
  PIN ret_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 43.872 232.092 43.896 ;
    END
  END ret_data[38]
  PIN ret_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 44.640 232.092 44.664 ;
    END
  END ret_data[39]
  PIN ret_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 43.680 232.092 43.704 ;
    END
  END ret_data[40]
  PIN ret_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 44.064 232.092 44.088 ;
    END
  END ret_data[41]
  PIN ret_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 45.600 232.092 45.624 ;
    END
  END ret_data[42]
  PIN ret_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 43.488 232.092 43.512 ;
    END
  END ret_data[43]
  PIN ret_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 45.792 232.092 45.816 ;
    END
  END ret_data[44]
  PIN ret_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 43.296 232.092 43.320 ;
    END
  END ret_data[45]
  PIN ret_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 45.984 232.092 46.008 ;
    END
  END ret_data[46]
  PIN ret_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 54.432 232.092 54.456 ;
    END
  END ret_data[47]
  PIN ret_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 54.240 232.092 54.264 ;
    END
  END ret_ready
  PIN ret_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 232.008 53.472 232.092 53.496 ;
    END
  END ret_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.000 0.084 6.024 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.680 0.000 19.704 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.016 0.000 2.040 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.360 0.000 3.384 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.552 0.000 3.576 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.744 0.000 3.768 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.936 0.000 3.960 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.128 0.000 4.152 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.320 0.000 4.344 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.512 0.000 4.536 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.704 0.000 4.728 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.896 0.000 4.920 0.084 ;
    END
  END scan_in[9]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.208 0.000 2.232 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.400 0.000 2.424 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.592 0.000 2.616 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.784 0.000 2.808 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.976 0.000 3.000 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.168 0.000 3.192 0.084 ;
    END
  END scan_in[15]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.680 0.000 91.704 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 145.632 0.000 145.656 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 140.640 0.000 140.664 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 140.832 0.000 140.856 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 141.024 0.000 141.048 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 141.216 0.000 141.240 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 141.408 0.000 141.432 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 141.600 0.000 141.624 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 141.792 0.000 141.816 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 141.984 0.000 142.008 0.084 ;
    END
  END scan_out[9]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.488 0.000 91.512 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.296 0.000 91.320 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.104 0.000 91.128 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.912 0.000 90.936 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 140.256 0.000 140.280 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 140.448 0.000 140.472 0.084 ;
    END
  END scan_out[15]
  PIN scan_phase
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.488 0.000 19.512 0.084 ;
    END
  END scan_phase
  PIN test_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 6.000 0.000 6.024 0.084 ;
    END
  END test_clk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.296 0.000 19.320 0.084 ;
    END
  END test_mode
  PIN test_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.104 0.000 19.128 0.084 ;
    END
  END test_rst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 3.000 1.071 4.500 153.639 ;
        RECT 8.000 1.071 9.500 153.639 ;
        RECT 13.000 1.071 14.500 153.639 ;
        RECT 18.000 1.071 19.500 153.639 ;
        RECT 23.000 1.071 24.500 153.639 ;
        RECT 28.000 1.071 29.500 153.639 ;
        RECT 33.000 1.071 34.500 153.639 ;
        RECT 38.000 1.071 39.500 153.639 ;
        RECT 43.000 1.071 44.500 153.639 ;
        RECT 48.000 1.071 49.500 153.639 ;
        RECT 53.000 1.071 54.500 153.639 ;
        RECT 58.000 1.071 59.500 153.639 ;
        RECT 63.000 1.071 64.500 153.639 ;
        RECT 68.000 1.071 69.500 153.639 ;
        RECT 73.000 1.071 74.500 153.639 ;
        RECT 78.000 1.071 79.500 153.639 ;
        RECT 83.000 1.071 84.500 153.639 ;
        RECT 88.000 1.071 89.500 153.639 ;
        RECT 93.000 1.071 94.500 153.639 ;
        RECT 98.000 1.071 99.500 153.639 ;
        RECT 103.000 1.071 104.500 153.639 ;
        RECT 108.000 1.071 109.500 153.639 ;
        RECT 113.000 1.071 114.500 153.639 ;
        RECT 118.000 1.071 119.500 153.639 ;
        RECT 123.000 1.071 124.500 153.639 ;
        RECT 128.000 1.071 129.500 153.639 ;
        RECT 133.000 1.071 134.500 153.639 ;
        RECT 138.000 1.071 139.500 153.639 ;
        RECT 143.000 1.071 144.500 153.639 ;
        RECT 148.000 1.071 149.500 153.639 ;
        RECT 153.000 1.071 154.500 153.639 ;
        RECT 158.000 1.071 159.500 153.639 ;
        RECT 163.000 1.071 164.500 153.639 ;
        RECT 168.000 1.071 169.500 153.639 ;
        RECT 173.000 1.071 174.500 153.639 ;
        RECT 178.000 1.071 179.500 153.639 ;
        RECT 183.000 1.071 184.500 153.639 ;
        RECT 188.000 1.071 189.500 153.639 ;
        RECT 193.000 1.071 194.500 153.639 ;
        RECT 198.000 1.071 199.500 153.639 ;
        RECT 203.000 1.071 204.500 153.639 ;
        RECT 208.000 1.071 209.500 153.639 ;
        RECT 213.000 1.071 214.500 153.639 ;
        RECT 218.000 1.071 219.500 153.639 ;
        RECT 223.000 1.071 224.500 153.639 ;
        RECT 228.000 1.071 229.500 153.639 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 0.500 1.071 2.000 153.639 ;
        RECT 5.500 1.071 7.000 153.639 ;
        RECT 10.500 1.071 12.000 153.639 ;
        RECT 15.500 1.071 17.000 153.639 ;
        RECT 20.500 1.071 22.000 153.639 ;
        RECT 25.500 1.071 27.000 153.639 ;
        RECT 30.500 1.071 32.000 153.639 ;
        RECT 35.500 1.071 37.000 153.639 ;
        RECT 40.500 1.071 42.000 153.639 ;
        RECT 45.500 1.071 47.000 153.639 ;
        RECT 50.500 1.071 52.000 153.639 ;
        RECT 55.500 1.071 57.000 153.639 ;
        RECT 60.500 1.071 62.000 153.639 ;
        RECT 65.500 1.071 67.000 153.639 ;
        RECT 70.500 1.071 72.000 153.639 ;
        RECT 75.500 1.071 77.000 153.639 ;
        RECT 80.500 1.071 82.000 153.639 ;
        RECT 85.500 1.071 87.000 153.639 ;
        RECT 90.500 1.071 92.000 153.639 ;
        RECT 95.500 1.071 97.000 153.639 ;
        RECT 100.500 1.071 102.000 153.639 ;
        RECT 105.500 1.071 107.000 153.639 ;
        RECT 110.500 1.071 112.000 153.639 ;
        RECT 115.500 1.071 117.000 153.639 ;
        RECT 120.500 1.071 122.000 153.639 ;
        RECT 125.500 1.071 127.000 153.639 ;
        RECT 130.500 1.071 132.000 153.639 ;
        RECT 135.500 1.071 137.000 153.639 ;
        RECT 140.500 1.071 142.000 153.639 ;
        RECT 145.500 1.071 147.000 153.639 ;
        RECT 150.500 1.071 152.000 153.639 ;
        RECT 155.500 1.071 157.000 153.639 ;
        RECT 160.500 1.071 162.000 153.639 ;
        RECT 165.500 1.071 167.000 153.639 ;
        RECT 170.500 1.071 172.000 153.639 ;
        RECT 175.500 1.071 177.000 153.639 ;
        RECT 180.500 1.071 182.000 153.639 ;
        RECT 185.500 1.071 187.000 153.639 ;
        RECT 190.500 1.071 192.000 153.639 ;
        RECT 195.500 1.071 197.000 153.639 ;
        RECT 200.500 1.071 202.000 153.639 ;
        RECT 205.500 1.071 207.000 153.639 ;
        RECT 210.500 1.071 212.000 153.639 ;
        RECT 215.500 1.071 217.000 153.639 ;
        RECT 220.500 1.071 222.000 153.639 ;
        RECT 225.500 1.071 227.000 153.639 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 232.092 154.710 ;
    LAYER M2 ;
      RECT 0.000 0.000 232.092 154.710 ;
    LAYER M3 ;
      RECT 0.000 0.000 232.092 154.710 ;
    LAYER M4 ;
      RECT 0.000 0.000 232.092 154.710 ;
    LAYER M5 ;
      RECT 0.000 0.000 232.092 154.710 ;
    LAYER M6 ;
      RECT 0.000 0.000 232.092 154.710 ;
    LAYER M7 ;
      RECT 0.000 0.000 232.092 154.710 ;
    LAYER M8 ;
      RECT 1.080 1.580 227.000 3.580 ;
      RECT 3.000 4.580 229.500 6.580 ;
      RECT 1.080 7.580 227.000 9.580 ;
      RECT 3.000 10.580 229.500 12.580 ;
      RECT 1.080 13.580 227.000 15.580 ;
      RECT 3.000 16.580 229.500 18.580 ;
      RECT 1.080 19.580 227.000 21.580 ;
      RECT 3.000 22.580 229.500 24.580 ;
      RECT 1.080 25.580 227.000 27.580 ;
      RECT 3.000 28.580 229.500 30.580 ;
      RECT 1.080 31.580 227.000 33.580 ;
      RECT 3.000 34.580 229.500 36.580 ;
      RECT 1.080 37.580 227.000 39.580 ;
      RECT 3.000 40.580 229.500 42.580 ;
      RECT 1.080 43.580 227.000 45.580 ;
      RECT 3.000 46.580 229.500 48.580 ;
      RECT 1.080 49.580 227.000 51.580 ;
      RECT 3.000 52.580 229.500 54.580 ;
      RECT 1.080 55.580 227.000 57.580 ;
      RECT 3.000 58.580 229.500 60.580 ;
      RECT 1.080 61.580 227.000 63.580 ;
      RECT 3.000 64.580 229.500 66.580 ;
      RECT 1.080 67.580 227.000 69.580 ;
      RECT 3.000 70.580 229.500 72.580 ;
      RECT 1.080 73.580 227.000 75.580 ;
      RECT 3.000 76.580 229.500 78.580 ;
      RECT 1.080 79.580 227.000 81.580 ;
      RECT 3.000 82.580 229.500 84.580 ;
      RECT 1.080 85.580 227.000 87.580 ;
      RECT 3.000 88.580 229.500 90.580 ;
      RECT 1.080 91.580 227.000 93.580 ;
      RECT 3.000 94.580 229.500 96.580 ;
      RECT 1.080 97.580 227.000 99.580 ;
      RECT 3.000 100.580 229.500 102.580 ;
      RECT 1.080 103.580 227.000 105.580 ;
      RECT 3.000 106.580 229.500 108.580 ;
      RECT 1.080 109.580 227.000 111.580 ;
      RECT 3.000 112.580 229.500 114.580 ;
      RECT 1.080 115.580 227.000 117.580 ;
      RECT 3.000 118.580 229.500 120.580 ;
      RECT 1.080 121.580 227.000 123.580 ;
      RECT 3.000 124.580 229.500 126.580 ;
      RECT 1.080 127.580 227.000 129.580 ;
      RECT 3.000 130.580 229.500 132.580 ;
      RECT 1.080 133.580 227.000 135.580 ;
      RECT 3.000 136.580 229.500 138.580 ;
      RECT 1.080 139.580 227.000 141.580 ;
      RECT 3.000 142.580 229.500 144.580 ;
      RECT 1.080 145.580 227.000 147.580 ;
      RECT 3.000 148.580 229.500 150.580 ;
      RECT 1.080 151.580 227.000 153.580 ;
  END
END uaru_fec

END LIBRARY
