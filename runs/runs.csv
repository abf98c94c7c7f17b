run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
synth_sw_1,pbuf_sw,synthesis,-330.4,-193786.6,,,,6347.7,6002,synth_pbuf_sw_return_path.rst
synth_sw_2,pbuf_sw,synthesis,20.6,0.0,,,,6287.2,5553,synth_pbuf_sw_return_path.rst
synth_top_qd2,jessamine_pbuf,synthesis,-103.5,-78539.9,,,,9827.8,25779,synth_queue_depth.rst
synth_top_qd3,jessamine_pbuf,synthesis,-55.5,-58345.6,,,,10150.3,27690,synth_queue_depth.rst
synth_top_qd4,jessamine_pbuf,synthesis,-92.0,-144888.6,,,,10445.8,29933,synth_queue_depth.rst
synth_top_qd5,jessamine_pbuf,synthesis,-92.1,-162281.9,,,,10768.5,31837,synth_queue_depth.rst
synth_top_qd6,jessamine_pbuf,synthesis,-89.1,-196342.0,,,,11101.8,34329,synth_queue_depth.rst
ci_clean_1_sw,pbuf_sw,clock tree,22.5,0.0,12.5,,,,6520,
ci_clean_1_top,jessamine_pbuf,placement,59.1,0.0,,,,23053,46964,
synth_top_qd6_view,jessamine_pbuf,synthesis,-108.0,-180677.3,,,,17573.4,34216,
layout_final_1_sw,pbuf_sw,final,33.5,0.0,2.7,0,0,,,layout_final_stages.rst
layout_final_1_top,jessamine_pbuf,final,87.2,0.0,-26.0,0,0,,,layout_final_stages.rst
layout_final_2_sw,pbuf_sw,final,17.2,0.0,9.5,0,0,,,layout_final_stages.rst
layout_final_2_top,jessamine_pbuf,final,67.0,0.0,11.9,0,0,,,layout_final_stages.rst
layout_final_3_sw,pbuf_sw,final,30.7,0.0,11.8,0,0,6740,7936,layout_final_stages.rst
layout_final_3_top,jessamine_pbuf,final,79.3,0.0,11.3,0,0,23295,50257,layout_final_stages.rst
ir_grid_1_sw,pbuf_sw,final,14.1,0.0,11.7,,0,6765,8394,ir_drop_and_outline.rst
ir_grid_1_top,jessamine_pbuf,final,67.3,0.0,11.7,,0,23524,53084,ir_drop_and_outline.rst
ir_grid_2_sw,pbuf_sw,final,26.5,0.0,12.1,,0,6762,8455,ir_drop_and_outline.rst
ir_grid_2_top,jessamine_pbuf,final,103.4,0.0,11.6,,0,23319,50303,ir_drop_and_outline.rst
signoff_1_sw,pbuf_sw,signoff,30.7,0.0,11.8,,0,6740,7936,signoff_first_pass.rst
signoff_3_sw,pbuf_sw,signoff,26.5,0.0,12.1,0,0,6762,8451,signoff_first_pass.rst
signoff_3_top,jessamine_pbuf,signoff,55.8,0.0,11.7,0,0,,52014,signoff_first_pass.rst
signoff_4_sw,pbuf_sw,signoff,20.3,0.0,7.8,0,0,1068,8042,closure.rst
signoff_4_top,jessamine_pbuf,signoff,60.9,0.0,7.6,0,0,7033,50593,closure.rst
release_1_sw,pbuf_sw,signoff,20.3,0.0,7.8,0,0,1068,8042,release_1.rst
release_1_top,jessamine_pbuf,signoff,60.9,0.0,7.6,0,0,7033,50593,release_1.rst
eco1_layout,jessamine_pbuf,eco,49.1,0.0,10.1,,0,7033,50593,eco1.rst
eco1_record_sw,pbuf_sw_eco1,signoff,20.3,0.0,7.8,0,0,1068,8042,eco1.rst
eco1_record_top,jessamine_pbuf_eco1,signoff,60.9,0.0,7.6,0,0,7033,50593,eco1.rst
release_1_1_sw,pbuf_sw_eco1,signoff,20.3,0.0,7.8,0,0,1068,8042,eco1.rst
release_1_1_top,jessamine_pbuf_eco1,signoff,60.9,0.0,7.6,0,0,7033,50593,eco1.rst
power_trial_sw_1,pbuf_sw,signoff,29.5,0.0,4.2,0,0,955,6249,power_recovery.rst
power_trial_sw_2,pbuf_sw,signoff,18.3,0.0,7.1,0,0,948,6249,power_recovery.rst
power_trial_top,jessamine_pbuf,signoff,76.6,0.0,6.4,0,1,5919,33512,power_recovery.rst
release_1_2_record_sw,pbuf_sw,signoff,27.0,0.0,7.4,0,0,966,6208,power_recovery.rst
release_1_2_record_top,jessamine_pbuf,signoff,40.0,0.0,8.0,0,0,5946,34835,power_recovery.rst
release_1_2_sw,pbuf_sw,signoff,27.0,0.0,7.4,0,0,966,6208,power_recovery.rst
release_1_2_top,jessamine_pbuf,signoff,40.0,0.0,8.0,0,0,5946,34835,power_recovery.rst
trial_top,jessamine_pbuf,global route,-10.5,-12.7,,,,,,speed_grade.rst
trial_sw,pbuf_sw,global route,-79.4,-4423.9,,,,,,speed_grade.rst
run1_top,jessamine_pbuf,signoff,49.5,0.0,8.6,,,,,speed_grade.rst
run1_sw,pbuf_sw,signoff,24.4,0.0,9.7,,,,,speed_grade.rst
run2_sw,pbuf_sw,signoff,28.9,0.0,8.2,,,,,speed_grade.rst
run3_top,jessamine_pbuf,signoff,25.3,0.0,8.8,,,,,speed_grade.rst
run3_sw,pbuf_sw,signoff,17.0,0.0,1.4,,,,,speed_grade.rst
release_1_3_record_top,jessamine_pbuf,signoff,25.3,0.0,8.7,0,0,6200,37542,speed_grade.rst
release_1_3_record_sw,pbuf_sw,signoff,17.0,0.0,1.4,0,0,962,6518,speed_grade.rst
release_1_3_top,jessamine_pbuf,signoff,25.3,0.0,8.7,0,0,6200,37542,speed_grade.rst
release_1_3_sw,pbuf_sw,signoff,17.0,0.0,1.4,0,0,962,6518,speed_grade.rst
eco2_check_top,jessamine_pbuf,signoff,25.7,0.0,8.7,,,,37542,eco2.rst
release_1_4_record_top,jessamine_pbuf,signoff,25.7,0.0,8.7,0,0,6200,37542,eco2.rst
release_1_4_record_sw,pbuf_sw,signoff,17.0,0.0,1.4,0,0,962,6518,eco2.rst
release_1_4_top,jessamine_pbuf,signoff,25.7,0.0,8.7,0,0,6200,37542,eco2.rst
release_1_4_sw,pbuf_sw,signoff,17.0,0.0,1.4,0,0,962,6518,eco2.rst
area_run1_sw,pbuf_sw,signoff slack,23.3,0.0,5.1,0,,,,area_recovery.rst
area_run2_top,jessamine_pbuf,signoff slack,33.1,0.0,8.5,0,,,,area_recovery.rst
area_run3_sw,pbuf_sw,signoff slack,23.7,0.0,8.1,0,,,,area_recovery.rst
area_run4_sw,pbuf_sw,signoff slack,41.5,0.0,8.0,0,,,,area_recovery.rst
area_run4_top,jessamine_pbuf,signoff slack,49.7,0.0,8.6,0,,,,area_recovery.rst
area_run5b_sw,pbuf_sw,signoff slack,41.5,0.0,8.0,0,,,,area_recovery.rst
area_run5b_top,jessamine_pbuf,signoff slack,35.4,0.0,8.6,0,,,,area_recovery.rst
area_run6_top,jessamine_pbuf,signoff slack,41.4,0.0,8.6,0,,,,area_recovery.rst
area_run9_sw,pbuf_sw,signoff slack and drc,41.3,0.0,8.0,0,0,,,area_recovery.rst
release_1_5_record_top,jessamine_pbuf,signoff,41.0,0.0,7.9,0,0,6168,35881,area_recovery.rst
release_1_5_record_sw,pbuf_sw,signoff,41.3,0.0,8.0,0,0,943,6473,area_recovery.rst
release_1_5_top,jessamine_pbuf,signoff,41.0,0.0,7.9,0,0,6168,35881,area_recovery.rst
release_1_5_sw,pbuf_sw,signoff,41.3,0.0,8.0,0,0,943,6473,area_recovery.rst
run1_sw,pbuf_sw,signoff slack and power,13.4,0.0,9.5,,,,,sram_gating.rst
run1_top,jessamine_pbuf,signoff slack and power,33.0,0.0,8.0,,,,,sram_gating.rst
e1_sw,pbuf_sw,signoff slack and power,10.3,0.0,9.4,,,,,sram_gating.rst
run2_sw,pbuf_sw,signoff slack and power,28.4,0.0,9.4,,,,,sram_gating.rst
run3_sw,pbuf_sw,signoff slack and power,28.2,0.0,9.4,,,,,sram_gating.rst
run3_top,jessamine_pbuf,signoff slack and power,46.2,0.0,8.3,,,,,sram_gating.rst
run4_sw,pbuf_sw,signoff slack and power,39.7,0.0,8.9,,,,,sram_gating.rst
run4_top,jessamine_pbuf,signoff slack and power,54.0,0.0,8.7,,,,,sram_gating.rst
run6_sw,pbuf_sw,signoff slack and power,24.0,0.0,8.8,,,,,sram_gating.rst
run6_top,jessamine_pbuf,signoff slack and power,45.4,0.0,8.7,,,,,sram_gating.rst
run7_top,jessamine_pbuf,final hold stop,,,4.5,,,,,sram_gating.rst
run9_top,jessamine_pbuf,signoff slack and power,31.8,0.0,8.2,,,,,sram_gating.rst
run10_top,jessamine_pbuf,signoff slack power and drc,46.1,0.0,8.8,0,2,,,sram_gating.rst
record_1_6_sw,pbuf_sw,signoff,39.7,0.0,8.9,0,0,949,6505,sram_gating.rst
record_1_6_top,jessamine_pbuf,signoff (drc failed),31.8,0.0,8.2,0,2,5971,34093,sram_gating.rst
contacts_1_6_top,jessamine_pbuf,contact stage; signoff slack power ir clocks and drc,31.8,0.0,8.2,0,0,,,sram_gating.rst
record_1_6b_sw,pbuf_sw,signoff,39.7,0.0,8.9,0,0,949,6505,sram_gating.rst
record_1_6b_top,jessamine_pbuf,signoff,31.8,0.0,8.2,0,0,5971,34093,sram_gating.rst
release_1_6_sw,pbuf_sw,signoff --release,39.7,0.0,8.9,0,0,949,6505,sram_gating.rst
release_1_6_top,jessamine_pbuf,signoff --release,31.8,0.0,8.2,0,0,5971,34093,sram_gating.rst
drc_1_6_s2_top,jessamine_pbuf,signoff drc seed 2 on release_1_6,,,,,0,,,sram_gating.rst
drc_1_6_s3_top,jessamine_pbuf,signoff drc seed 3 on release_1_6,,,,,0,,,sram_gating.rst
drc_1_6_s2_sw,pbuf_sw,signoff drc seed 2 on release_1_6,,,,,0,,,sram_gating.rst
layout_1_7a_top,jessamine_pbuf,global route of the route stage (WNS before its repair and overflow after it); ECO stage stopped with router violations,-15.5,-89.1,,14850,93,,,release_1_7.rst
layout_1_7b_top,jessamine_pbuf,global route of the route stage with the fanout limit; reached GDS,4.8,0.0,,7,0,,,release_1_7.rst
record_1_7_sw,pbuf_sw,signoff,39.7,0.0,8.9,0,0,949,6505,release_1_7.rst
record_1_7_top,jessamine_pbuf,signoff,39.7,0.0,8.2,0,0,6056,32679,release_1_7.rst
release_1_7_sw,pbuf_sw,signoff --release,39.7,0.0,8.9,0,0,949,6505,release_1_7.rst
release_1_7_top,jessamine_pbuf,signoff --release,39.7,0.0,8.2,0,0,6056,32679,release_1_7.rst
