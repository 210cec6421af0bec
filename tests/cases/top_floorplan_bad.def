VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ofb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 451224 324000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 8300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 300000 N DO 8300 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_bank_0 ofb_bank + FIXED ( 2160 2160 ) N ;
    - u_bank_1 ofb_bank + FIXED ( 102160 2160 ) N ;
    - u_bank_2 ofb_bank + FIXED ( 186592 2160 ) N ;
    - u_bank_3 ofb_bank + FIXED ( 270832 2160 ) S ;
    - u_bank_4 ofb_bank + FIXED ( 355072 2160 ) N ;
    - u_bank_5 ofb_bank + FIXED ( 2160 162000 ) N ;
    - u_bank_6 ofb_bank + FIXED ( 86400 162000 ) FN ;
    - u_bank_7 ofb_bank + FIXED ( 320000 162000 ) N ;
END COMPONENTS
PINS 4 ;
    - arr_a_valid + NET arr_a_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 120000 ) N ;
    - arr_b_valid + NET arr_b_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 170000 ) N ;
    - drn_valid + NET drn_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 450974 100000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 20000 250 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 300816 162000 ) ( 451224 324000 ) ;
END BLOCKAGES
NETS 4 ;
    - arr_a_valid ( PIN arr_a_valid ) + USE SIGNAL ;
    - arr_b_valid ( PIN arr_b_valid ) + USE SIGNAL ;
    - drn_valid ( PIN drn_valid ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
END NETS
END DESIGN
