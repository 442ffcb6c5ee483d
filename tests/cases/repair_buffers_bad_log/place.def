VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spurrite_cfa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 CoreSite 10080 15120 N DO 40 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - _1_ sg13g2_inv_1 + PLACED ( 10080 15120 ) N ;
    - _2_ sg13g2_inv_1 + PLACED ( 25920 15120 ) N ;
    - load_slew1 sg13g2_buf_1 + PLACED ( 15840 15120 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 )
      + PLACED ( 5000 0 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal2 ( -100 0 ) ( 100 200 )
      + PLACED ( 35000 0 ) N ;
END PINS
NETS 4 ;
    - a ( PIN a ) ( _1_ A ) + USE SIGNAL ;
    - n1 ( _1_ Y ) ( load_slew1 A ) + USE SIGNAL ;
    - n2 ( load_slew1 X ) ( _2_ A ) + USE SIGNAL ;
    - y ( _2_ Y ) ( PIN y ) + USE SIGNAL ;
END NETS
END DESIGN
