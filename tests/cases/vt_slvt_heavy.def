VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cre_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2160 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - gate_0 NAND2x1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - gate_1 AO21x1_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
    - gate_2 INVx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - gate_3 XOR2x2_ASAP7_75t_SL + PLACED ( 4320 270 ) FS ;
    - gate_4 NOR2x1_ASAP7_75t_SL + PLACED ( 5400 0 ) N ;
    - gate_5 BUFx2_ASAP7_75t_SL + PLACED ( 5400 270 ) FS ;
    - gate_6 OA22x2_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - gate_7 AND2x2_ASAP7_75t_R + PLACED ( 6480 270 ) FS ;
END COMPONENTS
END DESIGN
