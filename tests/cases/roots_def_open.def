# The branch to _062786_ and its via are 5 um west of the junction, so the route is open
# Fails with: not reached from the driver
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sussex_dmc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1463000 2926000 ) ;
COMPONENTS 5 ;
    - rebuffer10806 sg13g2_inv_1 + SOURCE TIMING + PLACED ( 897120 268380 ) N ;
    - _052647_ sg13g2_inv_1 + PLACED ( 897120 253260 ) FN ;
    - _062786_ sg13g2_a22oi_1 + PLACED ( 894240 253260 ) N ;
    - _062288_ sg13g2_a22oi_1 + PLACED ( 898560 253260 ) FN ;
    - _053177_ sg13g2_xor2_1 + PLACED ( 894720 249480 ) S ;
END COMPONENTS
NETS 1 ;
    - net10782 ( rebuffer10806 Y ) ( _052647_ A ) ( _062786_ A2 ) ( _062288_ A2 ) ( _053177_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 898080 254940 ) ( * 269220 )
      NEW Metal2 ( 898080 251580 ) ( * 254940 )
      NEW Metal2 ( 898080 254940 ) ( 899040 * )
      NEW Metal2 ( 891640 254940 ) ( 893080 * )
      NEW Metal1 ( 898080 269220 ) Via1_YY
      NEW Metal1 ( 899040 254940 ) Via1_YY
      NEW Metal1 ( 898080 254940 ) Via1_XY
      NEW Metal1 ( 891640 254940 ) Via1_YY
      NEW Metal1 ( 898080 251580 ) Via1_XY ;
END NETS
END DESIGN
