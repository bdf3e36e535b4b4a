# Bad input for the ECO's input check: a sign-off run's copy of a layout that is not the
# base, here its outline alone, so the extraction beside it must not be used (make eco-cases)
# Fails with: is not of the base layout
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sussex_dmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1463000 2926000 ) ;
END DESIGN
