VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jfu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
ROW ROW_0 asap7sc7p5t 1080 150120 N DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_bank0 jfu_bank + FIXED ( 1080 300000 ) N ;
    - u_bank1 jfu_bank + FIXED ( 197080 300000 ) FN ;
    - u_bank2 jfu_bank + FIXED ( 1080 1080 ) FS ;
    - u_bank3 jfu_bank + FIXED ( 197080 1080 ) S ;
    - u_egress.u_fifo_low.u_macro fakeram_256x64 + FIXED ( 300000 150120 ) N ;
    - channel_buffer BUFx2_ASAP7_75t_SL + PLACED ( 190000 50000 ) N ;
    - band_buffer BUFx2_ASAP7_75t_SL + PLACED ( 100000 150120 ) N ;
    - band_inverter INVx1_ASAP7_75t_L + PLACED ( 110000 150120 ) N ;
END COMPONENTS
PINS 1 ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 200000 ) N ;
END PINS
NETS 1 ;
    - in_valid ( PIN in_valid ) ( band_buffer A ) + USE SIGNAL
      + ROUTED M8 ( 0 200000 ) ( 100000 * ) ;
END NETS
END DESIGN
