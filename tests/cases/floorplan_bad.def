# A floorplan that breaks every rule of scripts/check_floorplan.py: square core,
# a macro facing the wrong way inside its neighbour's halo, a flop in a halo, an
# ingress pin on the east edge, a clock pin on the west edge and a broken chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunkfish_rtr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 N DO 660 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- u_input_xp.u_vc_buffer.g_slice\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 5000 5000 ) N ;
- u_input_xp.u_vc_buffer.g_slice\[1\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 13500 5000 ) N ;
- u_input_xp.in_flit_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 5130 ) N ;
END COMPONENTS
PINS 3 ;
- rx_xp_flit[0] + NET rx_xp_flit[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 40000 20012 ) N ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M8 ( -20 -20 ) ( 20 20 )
    + PLACED ( 0 30000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -12 -12 ) ( 12 12 )
    + PLACED ( 0 10012 ) N ;
END PINS
NETS 3 ;
- rx_xp_flit[0] ( PIN rx_xp_flit[0] ) ( u_input_xp.in_flit_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
- clk ( PIN clk ) ( u_input_xp.in_flit_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_input_xp.in_flit_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
