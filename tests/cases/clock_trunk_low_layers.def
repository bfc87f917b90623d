# ============================================================================
# clock_trunk_low_layers.def : clock trunks routed mostly below M5
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;

COMPONENTS 5 ;
    - root BUFx4_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - gate ICGx1_ASAP7_75t_L + PLACED ( 5940 1080 ) N ;
    - flop_a DFFHQNx1_ASAP7_75t_SL + PLACED ( 10260 1080 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
    - apb_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 14040 1350 ) FS ;
END COMPONENTS

PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -50 0 ) ( 50 100 ) + PLACED ( 1000 0 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -50 0 ) ( 50 100 ) + PLACED ( 18000 0 ) N ;
END PINS

# Trunks: core_clk (4 um on M5, 1 um on M4) and root_out (6.5 um on M2, 5 um
# on M6), so 9 of 16.5 um lie on M5 to M7. gated_clk and apb_clk are leaves.
NETS 4 ;
    - core_clk ( PIN core_clk ) ( root A ) + USE CLOCK
      + ROUTED M5 ( 1000 0 ) ( 1000 4000 ) VIA45 ( 2000 4000 ) ;
    - root_out ( root Y ) ( gate CLK ) ( flop_a CLK ) + USE CLOCK
      + ROUTED M2 ( 2500 1500 ) ( 9000 1500 )
      NEW M6 ( 3000 5000 ) ( 8000 5000 ) ;
    - gated_clk ( gate GCLK ) ( flop_b CLK ) + USE CLOCK
      + ROUTED M2 ( 6500 1500 ) ( 14500 1500 ) ;
    - apb_clk ( PIN apb_clk ) ( apb_flop CLK ) + USE CLOCK
      + ROUTED M3 ( 18000 0 ) ( 18000 1500 ) ;
END NETS

END DESIGN
