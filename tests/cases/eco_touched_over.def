VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cre_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 32 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 810 ) FS ;
    - cell_0 SDFHx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - cell_1 NAND2x1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - cell_2 AO21x1_ASAP7_75t_L + PLACED ( 3780 0 ) N ;
    - cell_3 INVx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - cell_4 NOR2x1_ASAP7_75t_R + PLACED ( 7020 0 ) N ;
    - cell_5 OA22x2_ASAP7_75t_SL + PLACED ( 8640 0 ) N ;
    - cell_6 SDFHx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - cell_7 NAND2x1_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - cell_8 AO21x1_ASAP7_75t_L + PLACED ( 3780 270 ) FS ;
    - cell_9 INVx1_ASAP7_75t_R + PLACED ( 5400 270 ) FS ;
    - cell_10 NOR2x1_ASAP7_75t_R + PLACED ( 7020 270 ) FS ;
    - cell_11 OA22x2_ASAP7_75t_R + PLACED ( 8640 270 ) FS ;
    - cell_12 SDFHx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - cell_13 NAND2x1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - cell_14 AO21x1_ASAP7_75t_L + PLACED ( 3780 540 ) N ;
    - cell_15 INVx1_ASAP7_75t_R + PLACED ( 5400 540 ) N ;
    - cell_16 NOR2x1_ASAP7_75t_R + PLACED ( 7020 540 ) N ;
    - cell_17 OA22x2_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
    - cell_18 SDFHx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - cell_19 NAND2x1_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - cell_20 AO21x1_ASAP7_75t_L + PLACED ( 3780 810 ) FS ;
    - cell_21 INVx1_ASAP7_75t_R + PLACED ( 5400 810 ) FS ;
    - cell_22 NOR2x1_ASAP7_75t_R + PLACED ( 7020 810 ) FS ;
    - cell_23 OA22x2_ASAP7_75t_R + PLACED ( 8640 810 ) FS ;
    - hold_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 10260 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10260 270 ) FS ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10260 540 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10260 810 ) FS ;
END COMPONENTS
END DESIGN
