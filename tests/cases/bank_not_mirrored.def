VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN esc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 147474 220320 ) ;
ROW ROW_1_1 asap7sc7p5t 1080 1350 FS DO 2362 BY 1 STEP 54 0 ;
ROW ROW_807_1 asap7sc7p5t 1080 218970 N DO 2362 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - g_bank\[0\].u_sram.u_ram fakeram_256x128 + FIXED ( 24894 30240 ) N ;
    - g_bank\[1\].u_sram.u_ram fakeram_256x128 + FIXED ( 55620 30240 ) N ;
    - g_bank\[2\].u_sram.u_ram fakeram_256x128 + FIXED ( 86346 30240 ) FN ;
    - g_bank\[3\].u_sram.u_ram fakeram_256x128 + FIXED ( 117072 30240 ) N ;
    - g_bank\[4\].u_sram.u_ram fakeram_256x128 + FIXED ( 24894 131760 ) FN ;
    - g_bank\[5\].u_sram.u_ram fakeram_256x128 + FIXED ( 55620 131760 ) N ;
    - g_bank\[6\].u_sram.u_ram fakeram_256x128 + FIXED ( 86346 131760 ) FN ;
    - g_bank\[7\].u_sram.u_ram fakeram_256x128 + FIXED ( 117072 131760 ) N ;
    - u_probe_table.u_ram fakeram7_128x64 + FIXED ( 129654 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -40 ) ( 12 40 )
        + FIXED ( 73740 40 ) N ;
END PINS
NETS 1 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
END NETS
END DESIGN
