VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 3 ;
    - u_a sg13g2_inv_1 + PLACED ( 1000 2000 ) N ;
    - u_ff sg13g2_sdfrbpq_1 + PLACED ( 5000 2000 ) N ;
    - fill_0 sg13g2_fill_1 + PLACED ( 9000 2000 ) N ;
END COMPONENTS
NETS 2 ;
    - clk_leaf ( u_ff CLK ) + USE CLOCK
      + ROUTED Metal2 ( 5100 2100 ) ( 5100 9000 )
      NEW Metal3 ( 5100 9000 ) ( 8000 9000 ) ;
    - n1 ( u_a Y ) ( u_ff D )
      + ROUTED Metal2 ( 1100 2100 ) ( 5200 2100 ) ;
END NETS
END DESIGN
