VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffers_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 195360 3780 ) ;
COMPONENTS 31 ;
    - state_reg\[0\] sg13g2_dfrbp_1 + PLACED ( 0 0 ) N ;
    - state_reg\[1\] sg13g2_dfrbp_1 + PLACED ( 13920 0 ) N ;
    - state_reg\[2\] sg13g2_dfrbp_1 + PLACED ( 27840 0 ) N ;
    - state_reg\[3\] sg13g2_dfrbp_1 + PLACED ( 41760 0 ) N ;
    - state_reg\[4\] sg13g2_dfrbp_1 + PLACED ( 55680 0 ) N ;
    - state_reg\[5\] sg13g2_dfrbp_1 + PLACED ( 69600 0 ) N ;
    - state_reg\[6\] sg13g2_dfrbp_1 + PLACED ( 83520 0 ) N ;
    - state_reg\[7\] sg13g2_dfrbp_1 + PLACED ( 97440 0 ) N ;
    - state_reg\[8\] sg13g2_dfrbp_1 + PLACED ( 111360 0 ) N ;
    - state_reg\[9\] sg13g2_dfrbp_1 + PLACED ( 125280 0 ) N ;
    - logic_0 sg13g2_nand2_1 + PLACED ( 139200 0 ) N ;
    - logic_1 sg13g2_nand2_1 + PLACED ( 141120 0 ) N ;
    - logic_2 sg13g2_nand2_1 + PLACED ( 143040 0 ) N ;
    - logic_3 sg13g2_nand2_1 + PLACED ( 144960 0 ) N ;
    - logic_4 sg13g2_nand2_1 + PLACED ( 146880 0 ) N ;
    - logic_5 sg13g2_nand2_1 + PLACED ( 148800 0 ) N ;
    - logic_6 sg13g2_nand2_1 + PLACED ( 150720 0 ) N ;
    - logic_7 sg13g2_nand2_1 + PLACED ( 152640 0 ) N ;
    - rebuffer1 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 154560 0 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 156960 0 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 161280 0 ) N ;
    - hold3 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 165600 0 ) N ;
    - hold4 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 169920 0 ) N ;
    - hold5 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 174240 0 ) N ;
    - hold6 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 178560 0 ) N ;
    - hold7 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 182880 0 ) N ;
    - hold8 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 187200 0 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 191520 0 ) N ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 192480 0 ) N ;
    - FILLER_0_2 sg13g2_fill_2 + PLACED ( 193440 0 ) N ;
    - FILLER_0_3 sg13g2_fill_2 + PLACED ( 194400 0 ) N ;
END COMPONENTS
END DESIGN
