# Spares wired by ECO 2, with the net of each pin that leaves its tie
# name master role PIN=NET ...
spare_4_and2x2_0 AND2x2_ASAP7_75t_R ctrl_address A=_14341_ B=_12366_ Y=eco2_ctrl_address
spare_4_ao22x1_0 AO22x1_ASAP7_75t_R hold_keep A1=_24987_ A2=eco2_hold_n Y=eco2_hold_keep
spare_4_aoi211x1_0 AOI211x1_ASAP7_75t_R hold_next A1=_24986_ A2=_00448_ B=eco2_hold_keep C=net105808 Y=eco2_hold_next
spare_4_dffhqnx1_1 DFFHQNx1_ASAP7_75t_R hold CLK=clknet_leaf_31_clk D=eco2_hold_next QN=eco2_hold_n
spare_22_aoi21x1_0 AOI21x1_ASAP7_75t_R read_bit2 A1=eco2_ctrl_address A2=eco2_hold_read B=_14386_ Y=eco2_read_bit2
spare_22_nor2x1_0 NOR2x1_ASAP7_75t_R hold_read A=_12346_ B=eco2_hold_n Y=eco2_hold_read
spare_23_nand2x1_0 NAND2x1_ASAP7_75t_R pulse_clear A=net105784 B=eco2_hold_n Y=eco2_pulse_clear
