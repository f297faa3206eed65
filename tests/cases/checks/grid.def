# ============================================================================
# grid.def   Hand-made supply grid for the tap and EM checks
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
VIAS 6 ;
    - via1_2_10000_440_1_2_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
    - via2_3_10000_440_1_2_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via3_4_10000_440_1_2_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 2  ;
    - via4_5_10000_440_1_2_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via5_6_10000_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 4370 420  + ROWCOL 1 2  ;
    - via6_7_10000_10000_5_5_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 630 500 500 630  + ROWCOL 5 5  ;
END VIAS
COMPONENTS 3 ;
    - drive_inverter sg13g2_inv_1 + PLACED ( 190000 146220 ) N ;
    - drive_buffer sg13g2_buf_1 + PLACED ( 200000 146220 ) N ;
    - filler_0 sg13g2_fill_1 + PLACED ( 210000 146220 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER TopMetal2 ( -6000 -14000 ) ( 6000 14000 ) + FIXED ( 50000 186000 ) N
      + PORT + LAYER TopMetal2 ( -6000 -14000 ) ( 6000 14000 ) + FIXED ( 150000 186000 ) N
      + PORT + LAYER TopMetal2 ( -6000 -14000 ) ( 6000 14000 ) + FIXED ( 350000 186000 ) N
      + PORT + LAYER TopMetal2 ( -6000 -14000 ) ( 6000 14000 ) + FIXED ( 150000 14000 ) N
      + PORT + LAYER TopMetal2 ( -6000 -14000 ) ( 6000 14000 ) + FIXED ( 250000 14000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER TopMetal2 ( -6000 -14000 ) ( 6000 14000 ) + FIXED ( 70000 186000 ) N
      + PORT + LAYER TopMetal2 ( -6000 -14000 ) ( 6000 14000 ) + FIXED ( 170000 186000 ) N
      + PORT + LAYER TopMetal2 ( -6000 -14000 ) ( 6000 14000 ) + FIXED ( 370000 186000 ) N
      + PORT + LAYER TopMetal2 ( -6000 -14000 ) ( 6000 14000 ) + FIXED ( 170000 14000 ) N
      + PORT + LAYER TopMetal2 ( -6000 -14000 ) ( 6000 14000 ) + FIXED ( 270000 14000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( drive_inverter VDD ) ( drive_buffer VDD ) ( filler_0 VDD ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 50000 100000 ) ( 50000 200000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 150000 0 ) ( 150000 200000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 250000 0 ) ( 250000 200000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 350000 100000 ) ( 350000 200000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 40000 110000 ) ( 360000 110000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 110000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 150000 110000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 250000 110000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 350000 110000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal2 12000 + SHAPE STRIPE ( 50000 172000 ) ( 50000 200000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 46080 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 48040 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 51960 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 53920 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 46080 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 48040 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 51960 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 53920 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 46080 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 48040 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 51960 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 53920 177920 ) TopVia2EWNS
      NEW TopMetal2 12000 + SHAPE STRIPE ( 150000 172000 ) ( 150000 200000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 146080 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 148040 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 150000 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 151960 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 153920 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 146080 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 148040 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 150000 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 151960 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 153920 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 146080 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 148040 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 150000 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 151960 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 153920 177920 ) TopVia2EWNS
      NEW TopMetal2 12000 + SHAPE STRIPE ( 350000 172000 ) ( 350000 200000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 346080 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 348040 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 350000 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 351960 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 353920 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 346080 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 348040 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 350000 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 351960 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 353920 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 346080 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 348040 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 350000 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 351960 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 353920 177920 ) TopVia2EWNS
      NEW TopMetal2 12000 + SHAPE STRIPE ( 150000 0 ) ( 150000 28000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 146080 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 148040 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 150000 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 151960 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 153920 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 146080 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 148040 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 150000 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 151960 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 153920 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 146080 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 148040 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 150000 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 151960 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 153920 25920 ) TopVia2EWNS
      NEW TopMetal2 12000 + SHAPE STRIPE ( 250000 0 ) ( 250000 28000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 246080 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 248040 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 250000 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 251960 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 253920 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 246080 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 248040 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 250000 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 251960 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 253920 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 246080 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 248040 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 250000 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 251960 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 253920 25920 ) TopVia2EWNS
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 100000 150000 ) ( 300000 150000 )
      NEW Metal1 0 + SHAPE STRIPE ( 150000 150000 ) via1_2_10000_440_1_2_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 150000 150000 ) via2_3_10000_440_1_2_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 150000 150000 ) via3_4_10000_440_1_2_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 150000 150000 ) via4_5_10000_440_1_2_410_410
      NEW Metal5 0 + SHAPE STRIPE ( 150000 150000 ) via5_6_10000_440_1_2_840_840 ;
    - VSS ( PIN VSS ) ( drive_inverter VSS ) ( drive_buffer VSS ) ( filler_0 VSS ) + USE GROUND
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 70000 120000 ) ( 70000 200000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 170000 0 ) ( 170000 200000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 270000 0 ) ( 270000 200000 )
      NEW TopMetal1 10000 + SHAPE STRIPE ( 370000 120000 ) ( 370000 200000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 60000 140000 ) ( 380000 140000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 70000 140000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 170000 140000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 270000 140000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal1 0 + SHAPE STRIPE ( 370000 140000 ) via6_7_10000_10000_5_5_1960_1960
      NEW TopMetal2 12000 + SHAPE STRIPE ( 70000 172000 ) ( 70000 200000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 66080 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 68040 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 70000 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 71960 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 73920 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 66080 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 68040 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 70000 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 71960 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 73920 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 66080 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 68040 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 70000 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 71960 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 73920 177920 ) TopVia2EWNS
      NEW TopMetal2 12000 + SHAPE STRIPE ( 170000 172000 ) ( 170000 200000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 166080 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 168040 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 170000 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 171960 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 173920 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 166080 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 168040 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 170000 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 171960 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 173920 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 166080 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 168040 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 170000 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 171960 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 173920 177920 ) TopVia2EWNS
      NEW TopMetal2 12000 + SHAPE STRIPE ( 370000 172000 ) ( 370000 200000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 366080 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 368040 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 370000 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 371960 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 373920 174000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 366080 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 368040 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 370000 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 371960 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 373920 175960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 366080 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 368040 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 370000 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 371960 177920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 373920 177920 ) TopVia2EWNS
      NEW TopMetal2 12000 + SHAPE STRIPE ( 170000 0 ) ( 170000 28000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 166080 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 168040 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 170000 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 171960 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 173920 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 166080 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 168040 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 170000 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 171960 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 173920 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 166080 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 168040 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 170000 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 171960 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 173920 25920 ) TopVia2EWNS
      NEW TopMetal2 12000 + SHAPE STRIPE ( 270000 0 ) ( 270000 28000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 266080 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 268040 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 270000 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 271960 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 273920 22000 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 266080 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 268040 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 270000 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 271960 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 273920 23960 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 266080 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 268040 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 270000 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 271960 25920 ) TopVia2EWNS
      NEW TopMetal1 0 + SHAPE STRIPE ( 273920 25920 ) TopVia2EWNS ;
END SPECIALNETS
END DESIGN
