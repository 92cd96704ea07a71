# ============================================================================
# misplaced_floorplan.def
# Floorplan breaking the macro, pin and scan targets
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN payload_verifier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 155440 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1852 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 153010 FS DO 1852 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_state.u_bank0.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) N ;
    - u_state.u_bank1.u_macro fakeram_256x128 + FIXED ( 25000 2160 ) N ;
    - u_state.u_bank2.u_macro fakeram_256x128 + FIXED ( 50000 2160 ) FN ;
    - u_state.u_bank3.u_macro fakeram_256x128 + FIXED ( 80000 10000 ) N ;
    - u_counters.u_bank0.u_macro fakeram_256x64 + FIXED ( 2160 111280 ) FN ;
    - u_counters.u_bank1.u_macro fakeram_256x64 + FIXED ( 25000 111280 ) N ;
    - u_counters.u_bank2.u_macro fakeram_256x64 + FIXED ( 50000 111280 ) FN ;
    - u_counters.u_bank3.u_macro fakeram_256x64 + FIXED ( 80000 111280 ) N ;
    - u_events.u_bank_lo.u_macro fakeregfile_128x64 + FIXED ( 60000 60000 ) FN ;
    - u_events.u_bank_hi.u_macro fakeregfile_128x64 + FIXED ( 93800 60000 ) N ;
END COMPONENTS
PINS 3 ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 50000 155416 ) N ;
    - evt_valid + NET evt_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 24 12 ) + PLACED ( 0 80000 ) E ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 30000 0 ) N ;
END PINS
NETS 3 ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) + USE SIGNAL ;
    - evt_valid ( PIN evt_valid ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
END NETS
END DESIGN
