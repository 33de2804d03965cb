VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 10 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_L + PLACED ( 1000 270 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
    - reg_a SDFHx1_ASAP7_75t_L + PLACED ( 1000 540 ) FS ;
    - reg_b SDFHx1_ASAP7_75t_L + PLACED ( 5000 540 ) FS ;
    - input1 BUFx2_ASAP7_75t_SL + PLACED ( 200 810 ) N ;
    - output1 BUFx2_ASAP7_75t_L + PLACED ( 9000 810 ) N ;
    - _1_ AND2x2_ASAP7_75t_R + PLACED ( 4000 810 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_L + PLACED ( 6000 810 ) N ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_ram\.u_macro fakeram_256x128 + FIXED ( 20000 5000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clk_root ( clkbuf_0_clk Y ) ( u_gate CLK ) ( reg_b CLK ) ( u_ram\.u_macro clk ) + USE CLOCK
      + ROUTED M2 ( 1000 270 ) ( 3000 * )
      NEW M2 ( 3000 270 ) ( 5000 * ) ;
    - gclk ( u_gate GCLK ) ( reg_a CLK ) + USE CLOCK ;
    - din ( PIN din ) ( input1 A ) + USE SIGNAL ;
    - n_din ( input1 Y ) ( reg_a D ) ( _1_ B ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( reg_a SI ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( reg_a SE ) ( reg_b SE ) ( u_gate SE ) + USE SIGNAL ;
    - n_qa ( reg_a QN ) ( reg_b SI ) + USE SIGNAL ;
    - n_qb ( reg_b QN ) ( _1_ A ) ( output1 A ) ( u_gate ENA ) ( reg_b D ) + USE SIGNAL ;
    - n_and ( _1_ Y ) ( u_ram\.u_macro we_in ) + USE SIGNAL ;
    - dout ( output1 Y ) ( PIN dout ) + USE SIGNAL ;
END NETS
END DESIGN
