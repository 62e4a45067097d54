VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reserved_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
TRACKS X 16 DO 31 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 31 STEP 64 LAYER M7 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
- a + NET n1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 96 0 ) N ;
- b + NET n1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 96 2000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M7 32 + SHAPE STRIPE ( 336 0 ) ( 336 2000 )
  NEW M7 32 + SHAPE STRIPE ( 720 0 ) ( 720 2000 ) ;
END SPECIALNETS
NETS 1 ;
- n1 ( PIN a ) ( PIN b )
  + ROUTED M7 ( 80 200 ) ( 80 1800 ) ;
END NETS
END DESIGN
