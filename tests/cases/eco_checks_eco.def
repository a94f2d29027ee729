VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - u_a sg13g2_inv_2 + PLACED ( 1480 2000 ) N ;
    - u_ff sg13g2_sdfrbpq_1 + PLACED ( 5000 2000 ) N ;
    - eco_cell_0 sg13g2_nand2_1 + PLACED ( 3000 2000 ) N ;
    - eco_cell_1 sg13g2_nor2_1 + PLACED ( 3000 5780 ) FS ;
    - fill_9 sg13g2_fill_1 + PLACED ( 9000 2000 ) N ;
END COMPONENTS
NETS 2 ;
    - clk_leaf ( u_ff CLK ) + USE CLOCK
      + ROUTED Metal2 ( 5100 2100 ) ( 5100 9000 )
      NEW Metal3 ( 5100 9000 ) ( 8100 9000 ) ;
    - n1 ( u_a Y ) ( eco_cell_0 A )
      + ROUTED Metal2 ( 1100 2100 ) ( 3200 2100 ) ;
END NETS
END DESIGN
