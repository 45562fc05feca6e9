VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_shares_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - leaf_inverter INVx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - gated_0 SDFHx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - gated_1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - gated_2 SDFHx1_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - free_0 SDFHx1_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - u_core_reset_sync.stage_0 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - fabric_0 SDFHx1_ASAP7_75t_SL + PLACED ( 9000 0 ) N ;
    - enable_tie TIEHIx1_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - u_macro fakeram_256x128 + PLACED ( 12000 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
    - clk_fabric + NET clk_fabric + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 5 ;
    - clk_core ( PIN clk_core ) ( clock_buffer A ) ( free_0 CLK ) ( u_core_reset_sync.stage_0 CLK ) ( u_macro clk ) + USE CLOCK ;
    - clk_core_buffered ( clock_buffer Y ) ( u_gate.u_icg CLK ) + USE CLOCK ;
    - clk_gated ( u_gate.u_icg GCLK ) ( leaf_inverter A ) + USE CLOCK ;
    - clk_leaf ( leaf_inverter Y ) ( gated_0 CLK ) ( gated_1 CLK ) ( gated_2 CLK ) + USE CLOCK ;
    - clk_fabric ( PIN clk_fabric ) ( fabric_0 CLK ) ( enable_tie H ) + USE CLOCK
      + ROUTED M4 ( 100 200 ) ( 300 200 ) ;
END NETS
END DESIGN
