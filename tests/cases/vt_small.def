# =====================================================================
# vt_small.def : cell mix for the SLVT share test
# =====================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 13 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 1000 2160 ) FS ;
    - ram_0 fakeram7_128x64 + FIXED ( 10000 10000 ) N ;
    - cell_0 INVx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 2500 1080 ) N ;
    - cell_2 NAND2xp5_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - cell_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 3500 1080 ) N ;
    - cell_4 BUFx2_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - cell_5 BUFx2_ASAP7_75t_L + PLACED ( 4500 1080 ) N ;
    - cell_6 SDFHx1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - cell_7 SDFHx1_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - cell_8 AO21x1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - cell_9 ICGx2_ASAP7_75t_L + PLACED ( 8000 1080 ) N ;
END COMPONENTS
END DESIGN
