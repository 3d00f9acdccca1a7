VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 30 ;
- u_logic_0 NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- u_logic_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
- u_logic_2 INVx1_ASAP7_75t_L + PLACED ( 432 0 ) N ;
- u_logic_3 AO22x1_ASAP7_75t_R + PLACED ( 648 0 ) N ;
- u_logic_4 NAND2xp5_ASAP7_75t_R + PLACED ( 864 0 ) N ;
- u_logic_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
- u_logic_6 INVx1_ASAP7_75t_L + PLACED ( 1296 0 ) N ;
- u_logic_7 AO22x1_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
- u_logic_8 NAND2xp5_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
- u_logic_9 DFFHQNx1_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
- u_logic_10 INVx1_ASAP7_75t_L + PLACED ( 2160 0 ) N ;
- u_logic_11 AO22x1_ASAP7_75t_R + PLACED ( 2376 0 ) N ;
- u_logic_12 NAND2xp5_ASAP7_75t_R + PLACED ( 2592 0 ) N ;
- u_logic_13 DFFHQNx1_ASAP7_75t_R + PLACED ( 2808 0 ) N ;
- u_logic_14 INVx1_ASAP7_75t_L + PLACED ( 3024 0 ) N ;
- u_logic_15 AO22x1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- u_logic_16 NAND2xp5_ASAP7_75t_R + PLACED ( 3456 0 ) N ;
- u_logic_17 DFFHQNx1_ASAP7_75t_R + PLACED ( 3672 0 ) N ;
- u_logic_18 INVx1_ASAP7_75t_L + PLACED ( 3888 0 ) N ;
- u_logic_19 AO22x1_ASAP7_75t_R + PLACED ( 4104 0 ) N ;
- u_fast_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
- u_fast_1 NAND2xp5_ASAP7_75t_SL + PLACED ( 4536 0 ) N ;
- u_fast_2 NAND2xp5_ASAP7_75t_SL + PLACED ( 4752 0 ) N ;
- u_fast_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 4968 0 ) N ;
- u_fast_4 NAND2xp5_ASAP7_75t_SL + PLACED ( 5184 0 ) N ;
- u_fast_5 NAND2xp5_ASAP7_75t_SL + PLACED ( 5400 0 ) N ;
- u_fast_6 NAND2xp5_ASAP7_75t_SL + PLACED ( 5616 0 ) N ;
- u_fast_7 NAND2xp5_ASAP7_75t_SL + PLACED ( 5832 0 ) N ;
- u_fast_8 NAND2xp5_ASAP7_75t_SL + PLACED ( 6048 0 ) N ;
- u_fast_9 NAND2xp5_ASAP7_75t_SL + PLACED ( 6264 0 ) N ;
END COMPONENTS
END DESIGN
