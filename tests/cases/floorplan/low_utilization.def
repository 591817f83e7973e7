# Bad input for the final utilization band: a 3:2 die whose two macros fill 49.3% of the core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN uaru_fec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 68040 45360 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1220 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 44010 FS DO 1220 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - g_bank\[0\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 1080 1104 ) FN ;
    - g_bank\[1\].u_bank.u_sram.u_macro fakeram_256x64 + FIXED ( 32800 1104 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
