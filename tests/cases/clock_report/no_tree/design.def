VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 2 ;
    - u_first SDFHx1_ASAP7_75t_R + PLACED ( 10044 10260 ) N ;
    - u_second SDFHx1_ASAP7_75t_R + PLACED ( 30024 30240 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 20004 96 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_first CLK ) ( u_second CLK ) + USE SIGNAL ;
END NETS
END DESIGN
