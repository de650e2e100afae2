# Slice layout with floorplan and scan faults
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 55296 141750 ) ;
ROW ROW_0 asap7sc7p5t 10800 540 N DO 820 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_ram0 fakeregfile_128x64 + FIXED ( 432 720 ) FN ;
    - u_ram1 fakeregfile_128x64 + FIXED ( 432 35616 ) FN ;
    - u_ram2 fakeregfile_128x64 + FIXED ( 432 70512 ) N ;
    - u_ram3 fakeregfile_128x64 + FIXED ( 20000 105408 ) FN ;
    - head_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 540 ) N ;
    - u_sync.sync_stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22000 540 ) N ;
    - lane_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 24000 540 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 10800 540 ) N ;
END COMPONENTS
PINS 4 ;
    - lane_valid + NET lane_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 38 )
        + FIXED ( 30000 0 ) N ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -9 0 ) ( 9 38 )
        + FIXED ( 31000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 38 )
        + FIXED ( 12000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 38 )
        + FIXED ( 13000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED M8 288 + SHAPE STRIPE ( 432 1000 ) ( 54864 1000 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( lane_valid$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_1 ( lane_valid$_DFF_P_ QN ) ( u_sync.sync_stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - lane_valid ( PIN lane_valid ) ( u_sync.sync_stage1$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
