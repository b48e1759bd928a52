VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tracks_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
TRACKS X 230 DO 87 STEP 460 LAYER met1 ;
TRACKS Y 170 DO 117 STEP 340 LAYER met1 ;
TRACKS X 230 DO 87 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 87 STEP 460 LAYER met2 ;
PINS 4 ;
    - on_west + NET on_track + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 0 ) ( 140 280 ) + PLACED ( 1150 0 ) N ;
    - on_east + NET on_track + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met2 ( -140 0 ) ( 140 280 ) + PLACED ( 30130 0 ) N ;
    - off_west + NET off_track + DIRECTION INPUT + USE SIGNAL
      + LAYER met2 ( -140 0 ) ( 140 280 ) + PLACED ( 2070 0 ) N ;
    - off_east + NET off_track + DIRECTION OUTPUT + USE SIGNAL
      + LAYER met2 ( -140 0 ) ( 140 280 ) + PLACED ( 31050 0 ) N ;
END PINS
NETS 2 ;
    - on_track ( PIN on_west ) ( PIN on_east ) + USE SIGNAL
      + ROUTED met2 ( 1150 140 ) ( * 5610 ) M1M2_PR
      NEW met1 ( 1150 5610 ) ( 30130 * ) M1M2_PR
      NEW met2 ( 30130 140 ) ( * 5610 ) ;
    - off_track ( PIN off_west ) ( PIN off_east ) + USE SIGNAL
      + ROUTED met2 ( 2070 140 ) ( * 9700 ) M1M2_PR
      NEW met1 ( 2070 9700 ) ( 31050 * ) M1M2_PR
      NEW met2 ( 31050 140 ) ( * 9700 ) ;
END NETS
END DESIGN
