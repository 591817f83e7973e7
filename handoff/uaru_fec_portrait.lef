# uaru_fec abstract, made by flow/handoff_lef.tcl from run 38, commit aaad382 (database key 5c97d45f9de0)
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO uaru_fec
  CLASS BLOCK ;
  FOREIGN uaru_fec 0 0 ;
  ORIGIN 0 0 ;
  SIZE 154.818 BY 231.930 ;
  SYMMETRY X Y ;
  PIN bist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.472 0.084 11.496 ;
    END
  END bist_done
  PIN bist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.000 0.084 12.024 ;
    END
  END bist_fail[0]
  PIN bist_fail[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.304 0.084 8.328 ;
    END
  END bist_fail[1]
  PIN bist_fail[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.528 0.084 12.552 ;
    END
  END bist_fail[2]
  PIN bist_fail[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.832 0.084 8.856 ;
    END
  END bist_fail[3]
  PIN bist_fail[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.584 0.084 13.608 ;
    END
  END bist_fail[4]
  PIN bist_fail[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.416 0.084 10.440 ;
    END
  END bist_fail[5]
  PIN bist_fail[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.216 0.084 15.240 ;
    END
  END bist_fail[6]
  PIN bist_fail[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.688 0.084 14.712 ;
    END
  END bist_fail[7]
  PIN bist_fail[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.056 0.084 13.080 ;
    END
  END bist_fail[8]
  PIN bist_fail[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.888 0.084 9.912 ;
    END
  END bist_fail[9]
  PIN bist_fail[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.360 0.084 9.384 ;
    END
  END bist_fail[10]
  PIN bist_fail[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.944 0.084 10.968 ;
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
      LAYER M5 ;
        RECT 69.600 0.000 69.624 0.084 ;
    END
  END ing_data[0]
  PIN ing_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 62.112 0.000 62.136 0.084 ;
    END
  END ing_data[1]
  PIN ing_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 65.136 0.000 65.160 0.084 ;
    END
  END ing_data[2]
  PIN ing_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 66.624 0.000 66.648 0.084 ;
    END
  END ing_data[3]
  PIN ing_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 54.624 0.000 54.648 0.084 ;
    END
  END ing_data[4]
  PIN ing_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 52.368 0.000 52.392 0.084 ;
    END
  END ing_data[5]
  PIN ing_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 53.136 0.000 53.160 0.084 ;
    END
  END ing_data[6]
  PIN ing_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 53.856 0.000 53.880 0.084 ;
    END
  END ing_data[7]
  PIN ing_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 70.368 0.000 70.392 0.084 ;
    END
  END ing_data[8]
  PIN ing_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 55.344 0.000 55.368 0.084 ;
    END
  END ing_data[9]
  PIN ing_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 56.112 0.000 56.136 0.084 ;
    END
  END ing_data[10]
  PIN ing_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 58.368 0.000 58.392 0.084 ;
    END
  END ing_data[11]
  PIN ing_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 57.600 0.000 57.624 0.084 ;
    END
  END ing_data[12]
  PIN ing_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 71.856 0.000 71.880 0.084 ;
    END
  END ing_data[13]
  PIN ing_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 62.880 0.000 62.904 0.084 ;
    END
  END ing_data[14]
  PIN ing_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 63.600 0.000 63.624 0.084 ;
    END
  END ing_data[15]
  PIN ing_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.624 0.000 60.648 0.084 ;
    END
  END ing_data[16]
  PIN ing_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.344 0.000 61.368 0.084 ;
    END
  END ing_data[17]
  PIN ing_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 56.880 0.000 56.904 0.084 ;
    END
  END ing_data[18]
  PIN ing_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 59.136 0.000 59.160 0.084 ;
    END
  END ing_data[19]
  PIN ing_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 59.856 0.000 59.880 0.084 ;
    END
  END ing_data[20]
  PIN ing_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 68.880 0.000 68.904 0.084 ;
    END
  END ing_data[21]
  PIN ing_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 71.136 0.000 71.160 0.084 ;
    END
  END ing_data[22]
  PIN ing_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 68.112 0.000 68.136 0.084 ;
    END
  END ing_data[23]
  PIN ing_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 65.856 0.000 65.880 0.084 ;
    END
  END ing_data[24]
  PIN ing_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 72.624 0.000 72.648 0.084 ;
    END
  END ing_data[25]
  PIN ing_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 67.344 0.000 67.368 0.084 ;
    END
  END ing_data[26]
  PIN ing_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 74.880 0.000 74.904 0.084 ;
    END
  END ing_data[27]
  PIN ing_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 73.344 0.000 73.368 0.084 ;
    END
  END ing_data[28]
  PIN ing_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 74.112 0.000 74.136 0.084 ;
    END
  END ing_data[29]
  PIN ing_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.600 0.000 75.624 0.084 ;
    END
  END ing_data[30]
  PIN ing_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 64.368 0.000 64.392 0.084 ;
    END
  END ing_data[31]
  PIN ing_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 79.344 0.000 79.368 0.084 ;
    END
  END ing_data[32]
  PIN ing_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 80.112 0.000 80.136 0.084 ;
    END
  END ing_data[33]
  PIN ing_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 80.880 0.000 80.904 0.084 ;
    END
  END ing_data[34]
  PIN ing_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 81.600 0.000 81.624 0.084 ;
    END
  END ing_data[35]
  PIN ing_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 83.136 0.000 83.160 0.084 ;
    END
  END ing_data[36]
  PIN ing_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 82.368 0.000 82.392 0.084 ;
    END
  END ing_data[37]
  PIN ing_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 85.344 0.000 85.368 0.084 ;
    END
  END ing_data[38]
  PIN ing_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 84.624 0.000 84.648 0.084 ;
    END
  END ing_data[39]
  PIN ing_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 83.856 0.000 83.880 0.084 ;
    END
  END ing_data[40]
  PIN ing_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 87.600 0.000 87.624 0.084 ;
    END
  END ing_data[41]
  PIN ing_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.880 0.000 86.904 0.084 ;
    END
  END ing_data[42]
  PIN ing_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.368 0.000 88.392 0.084 ;
    END
  END ing_data[43]
  PIN ing_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.112 0.000 86.136 0.084 ;
    END
  END ing_data[44]
  PIN ing_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.624 0.000 90.648 0.084 ;
    END
  END ing_data[45]
  PIN ing_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 89.136 0.000 89.160 0.084 ;
    END
  END ing_data[46]
  PIN ing_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 89.856 0.000 89.880 0.084 ;
    END
  END ing_data[47]
  PIN ing_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.344 0.000 91.368 0.084 ;
    END
  END ing_data[48]
  PIN ing_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.112 0.000 92.136 0.084 ;
    END
  END ing_data[49]
  PIN ing_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.880 0.000 92.904 0.084 ;
    END
  END ing_data[50]
  PIN ing_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 93.600 0.000 93.624 0.084 ;
    END
  END ing_data[51]
  PIN ing_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 94.368 0.000 94.392 0.084 ;
    END
  END ing_data[52]
  PIN ing_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 95.136 0.000 95.160 0.084 ;
    END
  END ing_data[53]
  PIN ing_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 96.624 0.000 96.648 0.084 ;
    END
  END ing_data[54]
  PIN ing_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 95.856 0.000 95.880 0.084 ;
    END
  END ing_data[55]
  PIN ing_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 97.344 0.000 97.368 0.084 ;
    END
  END ing_data[56]
  PIN ing_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 98.112 0.000 98.136 0.084 ;
    END
  END ing_data[57]
  PIN ing_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 98.880 0.000 98.904 0.084 ;
    END
  END ing_data[58]
  PIN ing_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 99.600 0.000 99.624 0.084 ;
    END
  END ing_data[59]
  PIN ing_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 100.368 0.000 100.392 0.084 ;
    END
  END ing_data[60]
  PIN ing_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 101.136 0.000 101.160 0.084 ;
    END
  END ing_data[61]
  PIN ing_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 101.856 0.000 101.880 0.084 ;
    END
  END ing_data[62]
  PIN ing_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 102.624 0.000 102.648 0.084 ;
    END
  END ing_data[63]
  PIN ing_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 77.856 0.000 77.880 0.084 ;
    END
  END ing_first
  PIN ing_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 76.368 0.000 76.392 0.084 ;
    END
  END ing_last
  PIN ing_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 77.136 0.000 77.160 0.084 ;
    END
  END ing_ready
  PIN ing_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 78.624 0.000 78.648 0.084 ;
    END
  END ing_valid
  PIN ret_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 54.528 231.846 54.552 231.930 ;
    END
  END ret_data[0]
  PIN ret_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 52.512 231.846 52.536 231.930 ;
    END
  END ret_data[1]
  PIN ret_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 56.592 231.846 56.616 231.930 ;
    END
  END ret_data[2]
  PIN ret_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 53.520 231.846 53.544 231.930 ;
    END
  END ret_data[3]
  PIN ret_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 55.536 231.846 55.560 231.930 ;
    END
  END ret_data[4]
  PIN ret_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 57.600 231.846 57.624 231.930 ;
    END
  END ret_data[5]
  PIN ret_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 58.608 231.846 58.632 231.930 ;
    END
  END ret_data[6]
  PIN ret_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 59.616 231.846 59.640 231.930 ;
    END
  END ret_data[7]
  PIN ret_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 61.680 231.846 61.704 231.930 ;
    END
  END ret_data[8]
  PIN ret_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 60.672 231.846 60.696 231.930 ;
    END
  END ret_data[9]
  PIN ret_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 62.688 231.846 62.712 231.930 ;
    END
  END ret_data[10]
  PIN ret_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 64.752 231.846 64.776 231.930 ;
    END
  END ret_data[11]
  PIN ret_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 70.848 231.846 70.872 231.930 ;
    END
  END ret_data[12]
  PIN ret_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 65.760 231.846 65.784 231.930 ;
    END
  END ret_data[13]
  PIN ret_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 67.776 231.846 67.800 231.930 ;
    END
  END ret_data[14]
  PIN ret_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 71.856 231.846 71.880 231.930 ;
    END
  END ret_data[15]
  PIN ret_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 69.840 231.846 69.864 231.930 ;
    END
  END ret_data[16]
  PIN ret_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 68.832 231.846 68.856 231.930 ;
    END
  END ret_data[17]
  PIN ret_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 66.768 231.846 66.792 231.930 ;
    END
  END ret_data[18]
  PIN ret_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 75.936 231.846 75.960 231.930 ;
    END
  END ret_data[19]
  PIN ret_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 76.992 231.846 77.016 231.930 ;
    END
  END ret_data[20]
  PIN ret_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 73.920 231.846 73.944 231.930 ;
    END
  END ret_data[21]
  PIN ret_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 72.912 231.846 72.936 231.930 ;
    END
  END ret_data[22]
  PIN ret_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 78.000 231.846 78.024 231.930 ;
    END
  END ret_data[23]
  PIN ret_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 85.152 231.846 85.176 231.930 ;
    END
  END ret_data[24]
  PIN ret_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 90.240 231.846 90.264 231.930 ;
    END
  END ret_data[25]
  PIN ret_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 80.016 231.846 80.040 231.930 ;
    END
  END ret_data[26]
  PIN ret_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 63.696 231.846 63.720 231.930 ;
    END
  END ret_data[27]
  PIN ret_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 81.072 231.846 81.096 231.930 ;
    END
  END ret_data[28]
  PIN ret_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 86.160 231.846 86.184 231.930 ;
    END
  END ret_data[29]
  PIN ret_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 98.400 231.846 98.424 231.930 ;
    END
  END ret_data[30]
  PIN ret_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 95.328 231.846 95.352 231.930 ;
    END
  END ret_data[31]
  PIN ret_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 87.168 231.846 87.192 231.930 ;
    END
  END ret_data[32]
  PIN ret_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 97.392 231.846 97.416 231.930 ;
    END
  END ret_data[33]
  PIN ret_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 96.336 231.846 96.360 231.930 ;
    END
  END ret_data[34]
  PIN ret_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 101.472 231.846 101.496 231.930 ;
    END
  END ret_data[35]
  PIN ret_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 94.320 231.846 94.344 231.930 ;
    END
  END ret_data[36]
  PIN ret_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 79.008 231.846 79.032 231.930 ;
    END
  END ret_data[37]
  PIN ret_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 88.176 231.846 88.200 231.930 ;
    END
  END ret_data[38]
  PIN ret_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 82.080 231.846 82.104 231.930 ;
    END
  END ret_data[39]
  PIN ret_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 84.096 231.846 84.120 231.930 ;
    END
  END ret_data[40]
  PIN ret_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 100.416 231.846 100.440 231.930 ;
    END
  END ret_data[41]
  PIN ret_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 89.232 231.846 89.256 231.930 ;
    END
  END ret_data[42]
  PIN ret_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 91.248 231.846 91.272 231.930 ;
    END
  END ret_data[43]
  PIN ret_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 92.256 231.846 92.280 231.930 ;
    END
  END ret_data[44]
  PIN ret_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 93.312 231.846 93.336 231.930 ;
    END
  END ret_data[45]
  PIN ret_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 99.408 231.846 99.432 231.930 ;
    END
  END ret_data[46]
  PIN ret_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 74.928 231.846 74.952 231.930 ;
    END
  END ret_data[47]
  PIN ret_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 83.088 231.846 83.112 231.930 ;
    END
  END ret_ready
  PIN ret_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 102.480 231.846 102.504 231.930 ;
    END
  END ret_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.968 0.000 7.992 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.112 0.084 14.136 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.472 0.084 17.496 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 72.384 0.084 72.408 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 145.872 0.084 145.896 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 211.104 0.084 211.128 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.496 0.084 20.520 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 83.376 0.084 83.400 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 156.864 0.084 156.888 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 224.880 0.084 224.904 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.480 0.084 18.504 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 75.120 0.084 75.144 ;
    END
  END scan_in[9]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 140.352 0.084 140.376 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 208.368 0.084 208.392 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.488 0.084 19.512 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 80.592 0.084 80.616 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 151.344 0.084 151.368 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 213.840 0.084 213.864 ;
    END
  END scan_in[15]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 21.504 0.084 21.528 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 86.112 0.084 86.136 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 148.608 0.084 148.632 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 219.360 0.084 219.384 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 24.480 0.084 24.504 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 91.632 0.084 91.656 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 159.600 0.084 159.624 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 227.616 0.084 227.640 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 22.512 0.084 22.536 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 77.856 0.084 77.880 ;
    END
  END scan_out[9]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 143.136 0.084 143.160 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 216.624 0.084 216.648 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 23.472 0.084 23.496 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 88.848 0.084 88.872 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 154.128 0.084 154.152 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 222.096 0.084 222.120 ;
    END
  END scan_out[15]
  PIN scan_phase
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.248 0.084 7.272 ;
    END
  END scan_phase
  PIN test_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 4.992 0.084 5.016 ;
    END
  END test_clk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.744 0.084 15.768 ;
    END
  END test_mode
  PIN test_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.776 0.084 7.800 ;
    END
  END test_rst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 3.000 1.071 4.500 230.859 ;
        RECT 8.000 1.071 9.500 230.859 ;
        RECT 13.000 1.071 14.500 230.859 ;
        RECT 18.000 1.071 19.500 230.859 ;
        RECT 23.000 1.071 24.500 230.859 ;
        RECT 28.000 1.071 29.500 230.859 ;
        RECT 33.000 1.071 34.500 230.859 ;
        RECT 38.000 1.071 39.500 230.859 ;
        RECT 43.000 1.071 44.500 230.859 ;
        RECT 48.000 1.071 49.500 230.859 ;
        RECT 53.000 1.071 54.500 230.859 ;
        RECT 58.000 1.071 59.500 230.859 ;
        RECT 63.000 1.071 64.500 230.859 ;
        RECT 68.000 1.071 69.500 230.859 ;
        RECT 73.000 1.071 74.500 230.859 ;
        RECT 78.000 1.071 79.500 230.859 ;
        RECT 83.000 1.071 84.500 230.859 ;
        RECT 88.000 1.071 89.500 230.859 ;
        RECT 93.000 1.071 94.500 230.859 ;
        RECT 98.000 1.071 99.500 230.859 ;
        RECT 103.000 1.071 104.500 230.859 ;
        RECT 108.000 1.071 109.500 230.859 ;
        RECT 113.000 1.071 114.500 230.859 ;
        RECT 118.000 1.071 119.500 230.859 ;
        RECT 123.000 1.071 124.500 230.859 ;
        RECT 128.000 1.071 129.500 230.859 ;
        RECT 133.000 1.071 134.500 230.859 ;
        RECT 138.000 1.071 139.500 230.859 ;
        RECT 143.000 1.071 144.500 230.859 ;
        RECT 148.000 1.071 149.500 230.859 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 0.500 1.071 2.000 230.859 ;
        RECT 5.500 1.071 7.000 230.859 ;
        RECT 10.500 1.071 12.000 230.859 ;
        RECT 15.500 1.071 17.000 230.859 ;
        RECT 20.500 1.071 22.000 230.859 ;
        RECT 25.500 1.071 27.000 230.859 ;
        RECT 30.500 1.071 32.000 230.859 ;
        RECT 35.500 1.071 37.000 230.859 ;
        RECT 40.500 1.071 42.000 230.859 ;
        RECT 45.500 1.071 47.000 230.859 ;
        RECT 50.500 1.071 52.000 230.859 ;
        RECT 55.500 1.071 57.000 230.859 ;
        RECT 60.500 1.071 62.000 230.859 ;
        RECT 65.500 1.071 67.000 230.859 ;
        RECT 70.500 1.071 72.000 230.859 ;
        RECT 75.500 1.071 77.000 230.859 ;
        RECT 80.500 1.071 82.000 230.859 ;
        RECT 85.500 1.071 87.000 230.859 ;
        RECT 90.500 1.071 92.000 230.859 ;
        RECT 95.500 1.071 97.000 230.859 ;
        RECT 100.500 1.071 102.000 230.859 ;
        RECT 105.500 1.071 107.000 230.859 ;
        RECT 110.500 1.071 112.000 230.859 ;
        RECT 115.500 1.071 117.000 230.859 ;
        RECT 120.500 1.071 122.000 230.859 ;
        RECT 125.500 1.071 127.000 230.859 ;
        RECT 130.500 1.071 132.000 230.859 ;
        RECT 135.500 1.071 137.000 230.859 ;
        RECT 140.500 1.071 142.000 230.859 ;
        RECT 145.500 1.071 147.000 230.859 ;
        RECT 150.500 1.071 152.000 230.859 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 154.818 231.930 ;
    LAYER M2 ;
      RECT 0.000 0.000 154.818 231.930 ;
    LAYER M3 ;
      RECT 0.000 0.000 154.818 231.930 ;
    LAYER M4 ;
      RECT 0.000 0.000 154.818 231.930 ;
    LAYER M5 ;
      RECT 0.000 0.000 154.818 231.930 ;
    LAYER M6 ;
      RECT 0.000 0.000 154.818 231.930 ;
    LAYER M7 ;
      RECT 0.000 0.000 154.818 231.930 ;
    LAYER M8 ;
      RECT 1.080 1.580 152.000 3.580 ;
      RECT 3.000 4.580 149.500 6.580 ;
      RECT 1.080 7.580 152.000 9.580 ;
      RECT 3.000 10.580 149.500 12.580 ;
      RECT 1.080 13.580 152.000 15.580 ;
      RECT 3.000 16.580 149.500 18.580 ;
      RECT 1.080 19.580 152.000 21.580 ;
      RECT 3.000 22.580 149.500 24.580 ;
      RECT 1.080 25.580 152.000 27.580 ;
      RECT 3.000 28.580 149.500 30.580 ;
      RECT 1.080 31.580 152.000 33.580 ;
      RECT 3.000 34.580 149.500 36.580 ;
      RECT 1.080 37.580 152.000 39.580 ;
      RECT 3.000 40.580 149.500 42.580 ;
      RECT 1.080 43.580 152.000 45.580 ;
      RECT 3.000 46.580 149.500 48.580 ;
      RECT 1.080 49.580 152.000 51.580 ;
      RECT 3.000 52.580 149.500 54.580 ;
      RECT 1.080 55.580 152.000 57.580 ;
      RECT 3.000 58.580 149.500 60.580 ;
      RECT 1.080 61.580 152.000 63.580 ;
      RECT 3.000 64.580 149.500 66.580 ;
      RECT 1.080 67.580 152.000 69.580 ;
      RECT 3.000 70.580 149.500 72.580 ;
      RECT 1.080 73.580 152.000 75.580 ;
      RECT 3.000 76.580 149.500 78.580 ;
      RECT 1.080 79.580 152.000 81.580 ;
      RECT 3.000 82.580 149.500 84.580 ;
      RECT 1.080 85.580 152.000 87.580 ;
      RECT 3.000 88.580 149.500 90.580 ;
      RECT 1.080 91.580 152.000 93.580 ;
      RECT 3.000 94.580 149.500 96.580 ;
      RECT 1.080 97.580 152.000 99.580 ;
      RECT 3.000 100.580 149.500 102.580 ;
      RECT 1.080 103.580 152.000 105.580 ;
      RECT 3.000 106.580 149.500 108.580 ;
      RECT 1.080 109.580 152.000 111.580 ;
      RECT 3.000 112.580 149.500 114.580 ;
      RECT 1.080 115.580 152.000 117.580 ;
      RECT 3.000 118.580 149.500 120.580 ;
      RECT 1.080 121.580 152.000 123.580 ;
      RECT 3.000 124.580 149.500 126.580 ;
      RECT 1.080 127.580 152.000 129.580 ;
      RECT 3.000 130.580 149.500 132.580 ;
      RECT 1.080 133.580 152.000 135.580 ;
      RECT 3.000 136.580 149.500 138.580 ;
      RECT 1.080 139.580 152.000 141.580 ;
      RECT 3.000 142.580 149.500 144.580 ;
      RECT 1.080 145.580 152.000 147.580 ;
      RECT 3.000 148.580 149.500 150.580 ;
      RECT 1.080 151.580 152.000 153.580 ;
      RECT 3.000 154.580 149.500 156.580 ;
      RECT 1.080 157.580 152.000 159.580 ;
      RECT 3.000 160.580 149.500 162.580 ;
      RECT 1.080 163.580 152.000 165.580 ;
      RECT 3.000 166.580 149.500 168.580 ;
      RECT 1.080 169.580 152.000 171.580 ;
      RECT 3.000 172.580 149.500 174.580 ;
      RECT 1.080 175.580 152.000 177.580 ;
      RECT 3.000 178.580 149.500 180.580 ;
      RECT 1.080 181.580 152.000 183.580 ;
      RECT 3.000 184.580 149.500 186.580 ;
      RECT 1.080 187.580 152.000 189.580 ;
      RECT 3.000 190.580 149.500 192.580 ;
      RECT 1.080 193.580 152.000 195.580 ;
      RECT 3.000 196.580 149.500 198.580 ;
      RECT 1.080 199.580 152.000 201.580 ;
      RECT 3.000 202.580 149.500 204.580 ;
      RECT 1.080 205.580 152.000 207.580 ;
      RECT 3.000 208.580 149.500 210.580 ;
      RECT 1.080 211.580 152.000 213.580 ;
      RECT 3.000 214.580 149.500 216.580 ;
      RECT 1.080 217.580 152.000 219.580 ;
      RECT 3.000 220.580 149.500 222.580 ;
      RECT 1.080 223.580 152.000 225.580 ;
      RECT 3.000 226.580 149.500 228.580 ;
      RECT 1.080 229.580 152.000 231.580 ;
  END
END uaru_fec

END LIBRARY
