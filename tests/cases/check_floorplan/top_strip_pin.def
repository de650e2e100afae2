# Top layout with a south pin just inside the east strip
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 357696 255960 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 6248 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_slice0 rxq_slice + FIXED ( 39744 18090 ) N ;
    - u_slice1 rxq_slice + FIXED ( 108000 18090 ) N ;
    - u_slice2 rxq_slice + FIXED ( 176256 18090 ) N ;
    - u_slice3 rxq_slice + FIXED ( 244512 18090 ) N ;
    - u_alloc rxq_alloc + FIXED ( 25488 172260 ) N ;
END COMPONENTS
PINS 1 ;
    - scan_out[39] + NET scan_out[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 38 )
        + FIXED ( 339600 0 ) N ;
END PINS
END DESIGN
