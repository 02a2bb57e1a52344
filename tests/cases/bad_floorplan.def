# ============================================================================
# bad_floorplan.def : small layout that misses every floorplan target
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lingcod_agg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 600000 ) ;
ROW row_0 CoreSite 900000 300000 N DO 100 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 900000 303780 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - tx_bank0.macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 0 ) N ;
    - stage_0 sg13g2_sdfrbpq_1 + PLACED ( 900000 300000 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -150 -150 ) ( 150 150 ) + PLACED ( 0 300000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -150 -150 ) ( 150 150 ) + PLACED ( 1000000 600000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 1000000 0 ) N ;
    - bb1_tx_valid + NET bb1_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -150 -150 ) ( 150 150 ) + PLACED ( 100000 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( stage_0 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( stage_0 Q ) + USE SIGNAL ;
    - bb1_tx_valid ( PIN bb1_tx_valid ) + USE SIGNAL ;
END NETS
END DESIGN
