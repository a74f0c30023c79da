# Hand-written sample grid for the current density check: one Metal1 rail and one Metal2 strap a net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
VIAS 1 ;
    - via1_2_2000_440_1_5 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 )
      NEW Metal2 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 3780 ) via1_2_2000_440_1_5
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 0 )
      NEW Metal2 2000 + SHAPE STRIPE ( 60000 0 ) ( 60000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 60000 0 ) via1_2_2000_440_1_5
      ;
END SPECIALNETS
END DESIGN
