VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_spread_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 9 ;
    - u_port0 scan_case_partition + PLACED ( 20000 150000 ) N ;
    - clock_root BUFx4_ASAP7_75t_R + PLACED ( 100008 20520 ) N ;
    - clock_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 104000 40320 ) N ;
    - clock_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 108000 60480 ) N ;
    - clock_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 112000 80640 ) N ;
    - u_allocator/grant_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 100008 100440 ) N ;
    - u_crossbar/hold_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 110016 100440 ) N ;
    - u_lane0/output_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 180000 100440 ) N ;
    - u_ingress0/skid_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 10008 160380 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 100008 100 ) N ;
    - mac0_clk + NET mac0_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -100 -12 ) ( 100 12 )
        + PLACED ( 100 160380 ) N ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( clock_root A ) + USE CLOCK ;
    - clock_root ( clock_root Y ) ( u_allocator/grant_reg CLK ) ( u_lane0/output_reg CLK ) ( u_port0 core_clk )
      ( clock_delay_1 A ) + USE CLOCK ;
    - clock_delay_1 ( clock_delay_1 Y ) ( clock_delay_2 A ) + USE CLOCK ;
    - clock_delay_2 ( clock_delay_2 Y ) ( clock_delay_3 A ) + USE CLOCK ;
    - clock_delay_3 ( clock_delay_3 Y ) ( u_crossbar/hold_reg CLK ) + USE CLOCK ;
    - mac0_clk ( PIN mac0_clk ) ( u_ingress0/skid_reg CLK ) ( u_port0 mac_clk ) + USE CLOCK ;
END NETS
END DESIGN
