VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jersey_ocu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
COMPONENTS 8 ;
    - u_bank0 ocu_index_bank + FIXED ( 10000 102000 ) N ;
    - u_bank1 ocu_index_bank + FIXED ( 142000 102000 ) N ;
    - u_bank2 ocu_index_bank + FIXED ( 10000 0 ) FS ;
    - u_bank3 ocu_index_bank + FIXED ( 142000 0 ) FS ;
    - u_hazard ocu_hazard + FIXED ( 274000 0 ) N ;
    - f_core SDFHx1_ASAP7_75t_R + PLACED ( 5000 100000 ) N ;
    - u_registers.u_request_sync.stage SDFHx1_ASAP7_75t_R + PLACED ( 5000 98920 ) N ;
    - f_register SDFHx1_ASAP7_75t_R + PLACED ( 5000 97840 ) N ;
END COMPONENTS
PINS 33 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 136000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 3000 0 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 3500 0 ) N ;
    - reg_rst_n + NET reg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 4000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 4500 0 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 100000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 0 90000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 24 )
        + PLACED ( 400000 110000 ) N ;
    - cpl_valid + NET cpl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 290000 200000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 5000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 5200 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 5400 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 5600 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 5800 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 6000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 6200 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 6400 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 6600 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 6800 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 7000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 7200 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 8000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 8200 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 8400 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 8600 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 8800 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 9000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 9200 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 9400 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 9600 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 9800 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 10000 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 24 )
        + PLACED ( 10200 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 5400 0 ) ( 5400 200000 )
      NEW M8 1600 + SHAPE STRIPE ( 10000 5400 ) ( 130000 5400 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 16200 0 ) ( 16200 200000 )
      NEW M8 1600 + SHAPE STRIPE ( 10000 16200 ) ( 130000 16200 ) ;
END SPECIALNETS
END DESIGN
