VERSION 5.8 ;
DESIGN lenana_txf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5700 5700 ) ;
TRACKS X 16 DO 89 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 89 STEP 64 LAYER M6 ;
TRACKS X 12 DO 118 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 118 STEP 48 LAYER M4 ;
TRACKS X 9 DO 158 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 158 STEP 36 LAYER M2 ;
END DESIGN
