# Partition pins on their edges, a case for the floorplan check
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbar_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 105030 52920 ) ;
PINS 13 ;
    - rx_clk[0] + NET rx_clk[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -300 ) ( 12 0 ) + PLACED ( 2012 52920 ) N ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -300 ) ( 12 0 ) + PLACED ( 2588 52920 ) N ;
    - core_clk_tx[0] + NET core_clk_tx[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -300 ) ( 12 0 ) + PLACED ( 3164 52920 ) N ;
    - tx_clk[0] + NET tx_clk[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -300 ) ( 12 0 ) + PLACED ( 3740 52920 ) N ;
    - tx_data[5] + NET tx_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -300 ) ( 12 0 ) + PLACED ( 4316 52920 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 24012 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 24588 ) N ;
    - fm_enable + NET fm_enable + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 25164 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 25740 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( 0 -12 ) ( 300 12 ) + PLACED ( 0 26316 ) N ;
    - xw_data[0] + NET xw_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 40012 0 ) N ;
    - xr_data[0] + NET xr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 0 ) ( 9 300 ) + PLACED ( 40593 0 ) N ;
    - lk_grant + NET lk_grant + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 300 ) + PLACED ( 41164 0 ) N ;
END PINS
END DESIGN
