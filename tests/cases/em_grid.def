VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 5 ;
    - via1_2 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
    - via2_3 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via3_4 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 2  ;
    - via4_5 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
    - via5_6 + VIARULE viaTop1Array + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 1370 420  + ROWCOL 1 2  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 10000 ) ( 40000 10000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 20000 0 ) ( 20000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 20000 10000 ) via1_2
      NEW Metal2 0 + SHAPE STRIPE ( 20000 10000 ) via2_3
      NEW Metal3 0 + SHAPE STRIPE ( 20000 10000 ) via3_4
      NEW Metal4 0 + SHAPE STRIPE ( 20000 10000 ) via4_5
      NEW Metal5 0 + SHAPE STRIPE ( 20000 10000 ) via5_6 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 2000 ) ( 40000 2000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 10000 0 ) ( 10000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 10000 2000 ) via1_2
      NEW Metal2 0 + SHAPE STRIPE ( 10000 2000 ) via2_3
      NEW Metal3 0 + SHAPE STRIPE ( 10000 2000 ) via3_4
      NEW Metal4 0 + SHAPE STRIPE ( 10000 2000 ) via4_5
      NEW Metal5 0 + SHAPE STRIPE ( 10000 2000 ) via5_6 ;
END SPECIALNETS
END DESIGN
