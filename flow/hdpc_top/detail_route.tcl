# Murun-HDPC top level, detailed route, fill and final files

source flow/hdpc_top/setup.tcl
read_db $build/5_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

# route on M2 to M7, with pin access from M1
detailed_route -output_drc $build/5_2_route_drc.rpt -droute_end_iter 24 -drc_report_iter_step 4 -verbose 1
write_db $build/5_2_route.odb

# ASAP7 has no antenna rules, so this only records that none apply
check_antennas

# fill the empty sites and connect every supply pin
filler_placement {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
