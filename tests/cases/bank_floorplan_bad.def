# Bank floorplan with known faults, for the floorplan check
# u_data_0 stands in R0, u_link stands off the east edge, a flop sits in the halo of u_data_1,
# wa_valid is on the west edge on M4, there are three chains of which one is open, the
# utilization is far below the start, and a supply strap runs on M6.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ofb_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 82248 146880 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1483 BY 1 STEP 54 0 ;
ROW ROW_535 asap7sc7p5t 1080 145530 FS DO 1483 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_data_0.u_macro fakeram_256x128 + FIXED ( 1080 1104 ) N ;
- u_check.u_macro fakeram7_256x32 + FIXED ( 1080 85344 ) FN ;
- u_data_1.u_macro fakeram_256x128 + FIXED ( 64422 1104 ) N ;
- u_link.u_macro fakeram7_256x32 + FIXED ( 60000 85344 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 20000 1080 ) N ;
- chain_0_first SDFHx1_ASAP7_75t_R + PLACED ( 30000 120000 ) N ;
- chain_0_last SDFHx1_ASAP7_75t_R + PLACED ( 62800 40000 ) N ;
- chain_1_only SDFHx1_ASAP7_75t_R + PLACED ( 40000 130000 ) N ;
END COMPONENTS
PINS 8 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -120 ) ( 12 120 )
    + PLACED ( 40020 146760 ) N ;
- wa_valid + NET wa_valid + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -120 -12 ) ( 120 12 )
    + PLACED ( 120 70020 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -120 ) ( 12 120 )
    + PLACED ( 41028 146760 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -120 ) ( 12 120 )
    + PLACED ( 41124 146760 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -120 ) ( 12 120 )
    + PLACED ( 41220 146760 ) N ;
- scan_out[0] + NET chain_0_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -120 ) ( 12 120 )
    + PLACED ( 41316 146760 ) N ;
- scan_out[1] + NET chain_1_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -120 ) ( 12 120 )
    + PLACED ( 41412 146760 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M5 ( -12 -120 ) ( 12 120 )
    + PLACED ( 41508 146760 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M6 288 + SHAPE STRIPE ( 1080 140000 ) ( 81000 140000 ) ;
END SPECIALNETS
NETS 8 ;
- clk_core ( PIN clk_core ) ( chain_0_first CLK ) ( chain_0_last CLK ) ( chain_1_only CLK ) ;
- wa_valid ( PIN wa_valid ) ( chain_0_first D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( chain_0_first SI ) ;
- chain_0_link ( chain_0_first QN ) ( chain_0_last SI ) ( chain_0_last D ) ;
- chain_0_out ( chain_0_last QN ) ( PIN scan_out[0] ) ( chain_1_only D ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain_1_only SI ) ;
- chain_1_out ( chain_1_only QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ;
END NETS
END DESIGN
