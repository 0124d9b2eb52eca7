VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN match_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
BLOCKAGES 6 ;
    - LAYER M1 RECT ( 28333 20000 ) ( 38333 30000 ) ;
    - LAYER M2 RECT ( 28333 20000 ) ( 38333 30000 ) ;
    - LAYER M3 RECT ( 28333 20000 ) ( 38333 30000 ) ;
    - PLACEMENT + SOFT RECT ( 60000 2700 ) ( 64000 48100 ) ;
    - PLACEMENT RECT ( 28333 20000 ) ( 38333 30000 ) ;
    - LAYER M4 RECT ( 70000 2700 ) ( 80000 10000 ) ;
END BLOCKAGES
END DESIGN
