# =====================================================================
# floorplan_spares.def : small layout with a spare cluster
# =====================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 164000 104000 ) ;
ROW ROW_0 coresite 2000 44000 N DO 800 BY 1 STEP 200 0 ;
ROW ROW_1 coresite 2000 45000 FS DO 800 BY 1 STEP 200 0 ;
ROW ROW_2 coresite 2000 46000 N DO 800 BY 1 STEP 200 0 ;
ROW ROW_3 coresite 2000 47000 FS DO 800 BY 1 STEP 200 0 ;
ROW ROW_4 coresite 2000 48000 N DO 800 BY 1 STEP 200 0 ;
ROW ROW_5 coresite 2000 49000 FS DO 800 BY 1 STEP 200 0 ;
ROW ROW_6 coresite 2000 50000 N DO 800 BY 1 STEP 200 0 ;
ROW ROW_7 coresite 2000 51000 FS DO 800 BY 1 STEP 200 0 ;
ROW ROW_8 coresite 2000 52000 N DO 800 BY 1 STEP 200 0 ;
ROW ROW_9 coresite 2000 53000 FS DO 800 BY 1 STEP 200 0 ;
ROW ROW_10 coresite 2000 54000 N DO 800 BY 1 STEP 200 0 ;
ROW ROW_11 coresite 2000 55000 FS DO 800 BY 1 STEP 200 0 ;
ROW ROW_12 coresite 2000 56000 N DO 800 BY 1 STEP 200 0 ;
ROW ROW_13 coresite 2000 57000 FS DO 800 BY 1 STEP 200 0 ;
ROW ROW_14 coresite 2000 58000 N DO 800 BY 1 STEP 200 0 ;
ROW ROW_15 coresite 2000 59000 FS DO 800 BY 1 STEP 200 0 ;
COMPONENTS 48 ;
    - ram_north_0 RAMA + FIXED ( 2000 62000 ) FN + HALO 2000 2000 2000 2000 ;
    - ram_north_1 RAMA + FIXED ( 62000 62000 ) N + HALO 2000 2000 2000 2000 ;
    - ram_north_2 RAMA + FIXED ( 102000 62000 ) FN + HALO 2000 2000 2000 2000 ;
    - ram_south_0 RAMA + FIXED ( 22000 2000 ) N + HALO 2000 2000 2000 2000 ;
    - ram_south_1 RAMA + FIXED ( 62000 2000 ) FN + HALO 2000 2000 2000 2000 ;
    - ram_south_2 RAMA + FIXED ( 122000 2000 ) N + HALO 2000 2000 2000 2000 ;
    - cell_0 BLOCKC + PLACED ( 10000 45000 ) N ;
    - cell_1 BLOCKC + PLACED ( 20000 45000 ) N ;
    - cell_2 BLOCKC + PLACED ( 30000 45000 ) N ;
    - cell_3 BLOCKC + PLACED ( 40000 45000 ) N ;
    - cell_4 BLOCKC + PLACED ( 50000 45000 ) N ;
    - cell_5 BLOCKC + PLACED ( 60000 45000 ) N ;
    - cell_6 BLOCKC + PLACED ( 70000 45000 ) N ;
    - cell_7 BLOCKC + PLACED ( 80000 45000 ) N ;
    - cell_8 BLOCKC + PLACED ( 90000 45000 ) N ;
    - cell_9 BLOCKC + PLACED ( 100000 45000 ) N ;
    - cell_10 BLOCKC + PLACED ( 110000 45000 ) N ;
    - cell_11 BLOCKC + PLACED ( 120000 45000 ) N ;
    - cell_12 BLOCKC + PLACED ( 130000 45000 ) N ;
    - cell_13 BLOCKC + PLACED ( 10000 47000 ) N ;
    - cell_14 BLOCKC + PLACED ( 20000 47000 ) N ;
    - cell_15 BLOCKC + PLACED ( 30000 47000 ) N ;
    - cell_16 BLOCKC + PLACED ( 40000 47000 ) N ;
    - cell_17 BLOCKC + PLACED ( 50000 47000 ) N ;
    - cell_18 BLOCKC + PLACED ( 60000 47000 ) N ;
    - cell_19 BLOCKC + PLACED ( 70000 47000 ) N ;
    - cell_20 BLOCKC + PLACED ( 80000 47000 ) N ;
    - cell_21 BLOCKC + PLACED ( 90000 47000 ) N ;
    - cell_22 BLOCKC + PLACED ( 100000 47000 ) N ;
    - cell_23 BLOCKC + PLACED ( 110000 47000 ) N ;
    - cell_24 BLOCKC + PLACED ( 120000 47000 ) N ;
    - cell_25 BLOCKC + PLACED ( 130000 47000 ) N ;
    - cell_26 BLOCKC + PLACED ( 10000 49000 ) N ;
    - cell_27 BLOCKC + PLACED ( 20000 49000 ) N ;
    - cell_28 BLOCKC + PLACED ( 30000 49000 ) N ;
    - cell_29 BLOCKC + PLACED ( 40000 49000 ) N ;
    - cell_30 BLOCKC + PLACED ( 50000 49000 ) N ;
    - cell_31 BLOCKC + PLACED ( 60000 49000 ) N ;
    - cell_32 BLOCKC + PLACED ( 70000 49000 ) N ;
    - cell_33 BLOCKC + PLACED ( 80000 49000 ) N ;
    - cell_34 BLOCKC + PLACED ( 90000 49000 ) N ;
    - cell_35 BLOCKC + PLACED ( 100000 49000 ) N ;
    - cell_36 BLOCKC + PLACED ( 110000 49000 ) N ;
    - cell_37 BLOCKC + PLACED ( 120000 49000 ) N ;
    - flop_0 SDFHX + PLACED ( 20000 53000 ) N ;
    - flop_1 SDFHX + PLACED ( 40000 53000 ) N ;
    - spare_0_tielox1_0 TIELO + PLACED ( 60000 53000 ) N ;
    - spare_0_sdfhx1_0 SDFHX + PLACED ( 61000 53000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -12 ) ( 50 12 ) + PLACED ( 0 52000 ) N ;
    - pix_tdata[0] + NET pix_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -12 ) ( 50 12 ) + PLACED ( 0 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -12 ) ( 50 12 ) + PLACED ( 0 48000 ) N ;
    - res_tdata[0] + NET res_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -12 ) ( 50 12 ) + PLACED ( 164000 50000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -50 -12 ) ( 50 12 ) + PLACED ( 164000 48000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_link ( flop_0 QN ) ( flop_1 SI ) ( cell_0 A ) + USE SIGNAL ;
    - scan_out[0] ( flop_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - data ( cell_0 Y ) ( cell_1 A ) + ROUTED M3 ( 10000 45500 ) ( * 47500 ) NEW M4 ( 10000 47500 ) ( 20000 * ) + USE SIGNAL ;
    - spare_0_low ( spare_0_tielox1_0 L ) ( spare_0_sdfhx1_0 CLK ) ( spare_0_sdfhx1_0 D )
      ( spare_0_sdfhx1_0 SI ) + USE SIGNAL ;
END NETS
END DESIGN
