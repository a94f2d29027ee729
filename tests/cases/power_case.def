VERSION 5.8 ;
DESIGN power_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
    - clock_buffer_h sg13g2_buf_16 + PLACED ( 0 0 ) N ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 10000 0 ) N ;
    - gate_drive sg13g2_buf_4 + PLACED ( 20000 0 ) N ;
    - gen_lane[0].u_lane.r_q sg13g2_sdfrbpq_1 + PLACED ( 30000 0 ) N ;
    - _000001_ sg13g2_nand2_1 + PLACED ( 40000 0 ) N ;
    - rebuffer1 sg13g2_buf_1 + PLACED ( 50000 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - out + NET n_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( clock_buffer_h A ) ;
    - clock_h ( clock_buffer_h X ) ( u_gate CLK ) ;
    - gclk ( u_gate GCLK ) ( gate_drive A ) ;
    - leaf ( gate_drive X ) ( gen_lane[0].u_lane.r_q CLK ) ;
    - q ( gen_lane[0].u_lane.r_q Q ) ( _000001_ A ) ;
    - n1 ( _000001_ Y ) ( rebuffer1 A ) ;
    - n_out ( rebuffer1 X ) ( PIN out ) ;
END NETS
END DESIGN
