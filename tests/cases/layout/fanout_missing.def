#==============================================================================
# fanout_missing.def    Bad input: one listed register missing
#==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fanout_missing ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
COMPONENTS 67 ;
    - root_act\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - act_byte_group\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - act_byte_lane\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - root_first$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - root_last$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - first_group$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - last_group$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - first_lane$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - first_product_low$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - first_product_high$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - last_lane_stage$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - last_product_stage$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - root_valid$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - valid_group$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - valid_lane$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - tree_left BUFx2_ASAP7_75t_L ;
    - tree_right BUFx2_ASAP7_75t_L ;
    - lane_0 NAND2x1_ASAP7_75t_L ;
    - lane_1 NAND2x1_ASAP7_75t_L ;
    - lane_2 NAND2x1_ASAP7_75t_L ;
    - lane_3 NAND2x1_ASAP7_75t_L ;
    - lane_4 NAND2x1_ASAP7_75t_L ;
    - lane_5 NAND2x1_ASAP7_75t_L ;
    - lane_6 NAND2x1_ASAP7_75t_L ;
    - lane_7 NAND2x1_ASAP7_75t_L ;
    - lane_8 NAND2x1_ASAP7_75t_L ;
    - lane_9 NAND2x1_ASAP7_75t_L ;
    - lane_10 NAND2x1_ASAP7_75t_L ;
    - lane_11 NAND2x1_ASAP7_75t_L ;
    - lane_12 NAND2x1_ASAP7_75t_L ;
    - lane_13 NAND2x1_ASAP7_75t_L ;
    - lane_14 NAND2x1_ASAP7_75t_L ;
    - lane_15 NAND2x1_ASAP7_75t_L ;
    - lane_16 NAND2x1_ASAP7_75t_L ;
    - lane_17 NAND2x1_ASAP7_75t_L ;
    - lane_18 NAND2x1_ASAP7_75t_L ;
    - lane_19 NAND2x1_ASAP7_75t_L ;
    - lane_20 NAND2x1_ASAP7_75t_L ;
    - lane_21 NAND2x1_ASAP7_75t_L ;
    - lane_22 NAND2x1_ASAP7_75t_L ;
    - lane_23 NAND2x1_ASAP7_75t_L ;
    - lane_24 NAND2x1_ASAP7_75t_L ;
    - lane_25 NAND2x1_ASAP7_75t_L ;
    - lane_26 NAND2x1_ASAP7_75t_L ;
    - lane_27 NAND2x1_ASAP7_75t_L ;
    - lane_28 NAND2x1_ASAP7_75t_L ;
    - lane_29 NAND2x1_ASAP7_75t_L ;
    - lane_30 NAND2x1_ASAP7_75t_L ;
    - lane_31 NAND2x1_ASAP7_75t_L ;
    - lane_32 NAND2x1_ASAP7_75t_L ;
    - lane_33 NAND2x1_ASAP7_75t_L ;
    - lane_34 NAND2x1_ASAP7_75t_L ;
    - lane_35 NAND2x1_ASAP7_75t_L ;
    - lane_36 NAND2x1_ASAP7_75t_L ;
    - lane_37 NAND2x1_ASAP7_75t_L ;
    - lane_38 NAND2x1_ASAP7_75t_L ;
    - lane_39 NAND2x1_ASAP7_75t_L ;
    - lane_40 NAND2x1_ASAP7_75t_L ;
    - lane_41 NAND2x1_ASAP7_75t_L ;
    - lane_42 NAND2x1_ASAP7_75t_L ;
    - lane_43 NAND2x1_ASAP7_75t_L ;
    - lane_44 NAND2x1_ASAP7_75t_L ;
    - lane_45 NAND2x1_ASAP7_75t_L ;
    - lane_46 NAND2x1_ASAP7_75t_L ;
    - lane_47 NAND2x1_ASAP7_75t_L ;
    - lane_48 NAND2x1_ASAP7_75t_L ;
    - lane_49 NAND2x1_ASAP7_75t_L ;
END COMPONENTS
NETS 16 ;
    - root_act_0_q ( root_act\[0\]$_DFF_P_ QN ) ( lane_0 B ) ;
    - act_byte_group_0_q ( act_byte_group\[0\]$_DFF_P_ QN ) ( lane_1 B ) ;
    - act_byte_lane_0_q ( act_byte_lane\[0\]$_DFF_P_ QN ) ( lane_2 B ) ;
    - root_first_q ( root_first$_DFF_P_ QN ) ( lane_3 B ) ;
    - root_last_q ( root_last$_DFF_P_ QN ) ( lane_4 B ) ;
    - first_group_q ( first_group$_DFF_P_ QN ) ( lane_5 B ) ;
    - last_group_q ( last_group$_DFF_P_ QN ) ( lane_6 B ) ;
    - first_lane_q ( first_lane$_DFF_P_ QN ) ( lane_7 B ) ;
    - first_product_low_q ( first_product_low$_DFF_P_ QN ) ( lane_8 B ) ;
    - first_product_high_q ( first_product_high$_DFF_P_ QN ) ( lane_9 B ) ;
    - last_lane_stage_q ( last_lane_stage$_DFF_P_ QN ) ( lane_10 B ) ;
    - last_product_stage_q ( last_product_stage$_DFF_P_ QN ) ( lane_11 B ) ;
    - root_valid_q ( root_valid$_DFF_P_ QN ) ( lane_12 B ) ;
    - valid_group_q ( valid_group$_DFF_P_ QN ) ( lane_13 B ) ;
    - valid_lane_q ( valid_lane$_DFF_P_ QN ) ( lane_14 B ) ;
    - clk ( PIN clk ) ( root_act\[0\]$_DFF_P_ CLK ) ( act_byte_group\[0\]$_DFF_P_ CLK ) ( act_byte_lane\[0\]$_DFF_P_ CLK ) ( root_first$_DFF_P_ CLK ) ( root_last$_DFF_P_ CLK ) ( first_group$_DFF_P_ CLK ) ( last_group$_DFF_P_ CLK ) ( first_lane$_DFF_P_ CLK ) ( first_product_low$_DFF_P_ CLK ) ( first_product_high$_DFF_P_ CLK ) ( last_lane_stage$_DFF_P_ CLK ) ( last_product_stage$_DFF_P_ CLK ) ( root_valid$_DFF_P_ CLK ) ( valid_group$_DFF_P_ CLK ) ( valid_lane$_DFF_P_ CLK ) ;
END NETS
END DESIGN
