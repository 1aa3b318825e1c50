# =====================================================================
# power_vt.def : gated flops in two flavors with a filler and tapcell
# =====================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_vt ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 N DO 336 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 2160 FS DO 336 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 3240 N DO 336 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1000 4320 FS DO 336 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - gate_0 ICGx2_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 2160 ) FS ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 5500 2160 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 7000 2160 ) FS ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 8500 2160 ) FS ;
    - flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 2160 ) FS ;
    - flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 11500 2160 ) FS ;
    - flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 13000 2160 ) FS ;
    - flop_7 DFFHQNx1_ASAP7_75t_SL + PLACED ( 14500 2160 ) FS ;
    - buf_0 BUFx2_ASAP7_75t_SL + PLACED ( 16000 1080 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 2000 3240 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1000 3240 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 5000 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 7000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 9000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 9000 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( gate_0 CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( gate_0 ENA ) + USE SIGNAL ;
    - gclk ( gate_0 GCLK ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( flop_0 D ) + USE SIGNAL ;
    - q0 ( flop_0 QN ) ( flop_1 D ) + USE SIGNAL ;
    - q1 ( flop_1 QN ) ( flop_2 D ) + USE SIGNAL ;
    - q2 ( flop_2 QN ) ( flop_3 D ) + USE SIGNAL ;
    - q3 ( flop_3 QN ) ( flop_4 D ) + USE SIGNAL ;
    - q4 ( flop_4 QN ) ( flop_5 D ) + USE SIGNAL ;
    - q5 ( flop_5 QN ) ( flop_6 D ) + USE SIGNAL ;
    - q6 ( flop_6 QN ) ( flop_7 D ) + USE SIGNAL ;
    - q7 ( flop_7 QN ) ( buf_0 A ) + USE SIGNAL ;
    - data_out ( buf_0 Y ) ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
