VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - input1 BUFx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - output2 BUFx2_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - inner3 INVx1_ASAP7_75t_L + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 1500 60 ) N ;
    - out_y + NET out_y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 9000 60 ) N ;
END PINS
NETS 4 ;
    - in_a ( PIN in_a ) ( input1 A ) + USE SIGNAL
      + ROUTED M4 ( 1500 60 ) ( * 1200 ) ;
    - net1 ( input1 Y ) ( inner3 A ) + USE SIGNAL ;
    - net2 ( inner3 Y ) ( output2 A ) + USE SIGNAL ;
    - out_y ( PIN out_y ) ( output2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
