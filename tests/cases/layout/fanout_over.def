#==============================================================================
# fanout_over.def    Bad input: a register copy over 48 sinks
#==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fanout_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
COMPONENTS 69 ;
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
    - valid_product_low$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
    - valid_product_high$_DFF_P_ DFFHQNx1_ASAP7_75t_L ;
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
NETS 20 ;
    - root_act_0_q ( root_act\[0\]$_DFF_P_ QN ) ( lane_0 B ) ;
    - act_byte_group_0_q ( act_byte_group\[0\]$_DFF_P_ QN ) ( lane_1 B ) ;
    - act_byte_lane_0_q ( act_byte_lane\[0\]$_DFF_P_ QN ) ( lane_2 B ) ;
    - root_first_q ( root_first$_DFF_P_ QN ) ( lane_3 B ) ;
    - root_last_q ( root_last$_DFF_P_ QN ) ( lane_4 B ) ;
    - first_group_q ( first_group$_DFF_P_ QN ) ( lane_5 B ) ;
    - last_group_q ( last_group$_DFF_P_ QN ) ( lane_6 B ) ;
    - first_lane_q ( first_lane$_DFF_P_ QN ) ( lane_7 B ) ;
    - first_product_low_q ( first_product_low$_DFF_P_ QN ) ( lane_8 B ) ;
    - first_product_high_q ( first_product_high$_DFF_P_ QN ) ( tree_left A ) ( tree_right A ) ;
    - last_lane_stage_q ( last_lane_stage$_DFF_P_ QN ) ( lane_9 B ) ;
    - last_product_stage_q ( last_product_stage$_DFF_P_ QN ) ( lane_10 B ) ;
    - root_valid_q ( root_valid$_DFF_P_ QN ) ( lane_11 B ) ;
    - valid_group_q ( valid_group$_DFF_P_ QN ) ( lane_12 B ) ;
    - valid_lane_q ( valid_lane$_DFF_P_ QN ) ( lane_13 B ) ;
    - valid_product_low_q ( valid_product_low$_DFF_P_ QN ) ( lane_14 B ) ;
    - valid_product_high_q ( valid_product_high$_DFF_P_ QN ) ( lane_15 B ) ;
    - left_branch ( tree_left Y ) ( lane_0 A ) ( lane_1 A ) ( lane_2 A ) ( lane_3 A ) ( lane_4 A ) ( lane_5 A ) ( lane_6 A ) ( lane_7 A ) ( lane_8 A ) ( lane_9 A ) ( lane_10 A ) ( lane_11 A ) ( lane_12 A ) ( lane_13 A ) ( lane_14 A ) ( lane_15 A ) ( lane_16 A ) ( lane_17 A ) ( lane_18 A ) ( lane_19 A ) ( lane_20 A ) ( lane_21 A ) ( lane_22 A ) ( lane_23 A ) ( lane_24 A ) ;
    - right_branch ( tree_right Y ) ( lane_25 A ) ( lane_26 A ) ( lane_27 A ) ( lane_28 A ) ( lane_29 A ) ( lane_30 A ) ( lane_31 A ) ( lane_32 A ) ( lane_33 A ) ( lane_34 A ) ( lane_35 A ) ( lane_36 A ) ( lane_37 A ) ( lane_38 A ) ( lane_39 A ) ( lane_40 A ) ( lane_41 A ) ( lane_42 A ) ( lane_43 A ) ( lane_44 A ) ( lane_45 A ) ( lane_46 A ) ( lane_47 A ) ( lane_48 A ) ( lane_49 A ) ;
    - clk ( PIN clk ) ( root_act\[0\]$_DFF_P_ CLK ) ( act_byte_group\[0\]$_DFF_P_ CLK ) ( act_byte_lane\[0\]$_DFF_P_ CLK ) ( root_first$_DFF_P_ CLK ) ( root_last$_DFF_P_ CLK ) ( first_group$_DFF_P_ CLK ) ( last_group$_DFF_P_ CLK ) ( first_lane$_DFF_P_ CLK ) ( first_product_low$_DFF_P_ CLK ) ( first_product_high$_DFF_P_ CLK ) ( last_lane_stage$_DFF_P_ CLK ) ( last_product_stage$_DFF_P_ CLK ) ( root_valid$_DFF_P_ CLK ) ( valid_group$_DFF_P_ CLK ) ( valid_lane$_DFF_P_ CLK ) ( valid_product_low$_DFF_P_ CLK ) ( valid_product_high$_DFF_P_ CLK ) ;
END NETS
END DESIGN
