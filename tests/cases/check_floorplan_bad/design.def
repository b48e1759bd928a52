VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN corr_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57040 38080 ) ;
ROW ROW_0 unithd 5520 5440 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 13600 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 5520 16320 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 5520 19040 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 5520 21760 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 5520 24480 FS DO 100 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 5520 27200 N DO 100 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 5520 29920 FS DO 100 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - first_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 6440 5440 ) N ;
    - second_flop sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 20240 8160 ) FS ;
    - plain_flop sky130_fd_sc_hd__dfrtp_1 + PLACED ( 30360 10880 ) N ;
    - edge_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 920 5440 ) N ;
END COMPONENTS
PINS 7 ;
    - ev_valid[0] + NET ev_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 10350 245 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 28290 37835 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 26450 37835 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 27370 37835 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 30130 37835 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + PLACED ( 29210 37835 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met4 ( -800 -13600 ) ( 800 13600 )
        + FIXED ( 15720 19040 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VPWR ) + USE POWER
      + ROUTED met4 1600 + SHAPE STRIPE ( 15720 5440 ) ( 15720 32640 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 5520 5440 ) ( 51520 5440 ) ;
END SPECIALNETS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SCD ) + USE SIGNAL ;
    - first_q ( first_flop Q ) ( second_flop SCD ) + USE SIGNAL ;
    - second_q ( second_flop Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( edge_buffer X ) + USE SIGNAL ;
    - clk ( PIN clk ) ( first_flop CLK ) ( second_flop CLK ) ( plain_flop CLK ) + USE SIGNAL ;
END NETS
END DESIGN
