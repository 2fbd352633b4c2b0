VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1771 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 2160 97470 FS DO 1771 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_state_pipe.g_bank\[0\].u_bank.u_ram fakeregfile_128x64 + FIXED ( 2160 2160 ) N ;
    - u_state_pipe.g_bank\[1\].u_bank.u_ram fakeregfile_128x64 + FIXED ( 12960 2160 ) N ;
    - u_state_pipe.g_bank\[2\].u_bank.u_ram fakeregfile_128x64 + FIXED ( 30000 20000 ) FN ;
    - u_ingress.u_flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 40500 ) N ;
    - u_ingress.u_inverter INVx1_ASAP7_75t_R + PLACED ( 60000 60750 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 50004 ) N ;
    - upd_valid + NET upd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 50004 99904 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 40004 96 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT
      RECT ( 20000 20000 ) ( 44000 44000 ) ;
    - LAYER M1
      RECT ( 20000 20000 ) ( 44000 44000 ) ;
END BLOCKAGES
NETS 3 ;
    - clk ( PIN clk ) ( u_ingress.u_flop CLK )
      + ROUTED M3 ( 30000 10000 ) ( * 50000 ) ;
    - upd_valid ( PIN upd_valid ) ( u_ingress.u_inverter A )
      + ROUTED M1 ( 60000 70000 ) ( 66000 * ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ingress.u_flop SI ) ;
END NETS
END DESIGN
