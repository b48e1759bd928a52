VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
ROW ROW_0 unithd 5520 5440 N DO 194 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5520 8160 FS DO 194 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5520 10880 N DO 194 BY 1 STEP 460 0 ;
ROW ROW_3 unithd 5520 13600 FS DO 194 BY 1 STEP 460 0 ;
ROW ROW_4 unithd 5520 16320 N DO 194 BY 1 STEP 460 0 ;
ROW ROW_5 unithd 5520 19040 FS DO 194 BY 1 STEP 460 0 ;
ROW ROW_6 unithd 5520 21760 N DO 194 BY 1 STEP 460 0 ;
ROW ROW_7 unithd 5520 24480 FS DO 194 BY 1 STEP 460 0 ;
ROW ROW_8 unithd 5520 27200 N DO 194 BY 1 STEP 460 0 ;
ROW ROW_9 unithd 5520 29920 FS DO 194 BY 1 STEP 460 0 ;
ROW ROW_10 unithd 5520 32640 N DO 194 BY 1 STEP 460 0 ;
ROW ROW_11 unithd 5520 35360 FS DO 194 BY 1 STEP 460 0 ;
ROW ROW_12 unithd 5520 38080 N DO 194 BY 1 STEP 460 0 ;
ROW ROW_13 unithd 5520 40800 FS DO 194 BY 1 STEP 460 0 ;
ROW ROW_14 unithd 5520 43520 N DO 194 BY 1 STEP 460 0 ;
ROW ROW_15 unithd 5520 46240 FS DO 194 BY 1 STEP 460 0 ;
ROW ROW_16 unithd 5520 48960 N DO 194 BY 1 STEP 460 0 ;
ROW ROW_17 unithd 5520 51680 FS DO 194 BY 1 STEP 460 0 ;
ROW ROW_18 unithd 5520 54400 N DO 194 BY 1 STEP 460 0 ;
ROW ROW_19 unithd 5520 57120 FS DO 194 BY 1 STEP 460 0 ;
ROW ROW_20 unithd 5520 59840 N DO 194 BY 1 STEP 460 0 ;
ROW ROW_21 unithd 5520 62560 FS DO 194 BY 1 STEP 460 0 ;
ROW ROW_22 unithd 5520 65280 N DO 194 BY 1 STEP 460 0 ;
ROW ROW_23 unithd 5520 68000 FS DO 194 BY 1 STEP 460 0 ;
ROW ROW_24 unithd 5520 70720 N DO 194 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
- cell0 sky130_fd_sc_hd__fa_2 ;
- cell1 sky130_fd_sc_hd__fa_2 ;
- cell2 sky130_fd_sc_hd__fa_2 ;
- cell3 sky130_fd_sc_hd__fa_2 ;
- cell4 sky130_fd_sc_hd__fa_2 ;
- cell5 sky130_fd_sc_hd__fa_2 ;
- cell6 sky130_fd_sc_hd__fa_2 ;
- cell7 sky130_fd_sc_hd__fa_2 ;
- cell8 sky130_fd_sc_hd__fa_2 ;
- cell9 sky130_fd_sc_hd__fa_2 ;
END COMPONENTS
END DESIGN
