# Murun-HDPC top level, global route and repair

source flow/hdpc_top/setup.tcl
read_db $build/4_3_cts_repair.odb
source $platform/setRC.tcl
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# Free the hold buffers, which the fractional-drive exclusion bars too. The stream inputs each want 60 to 130 ps
# of hold delay, because their minimum input delay counts from the early arrival at the registers.
unset_dont_use [get_lib_cells HB*_ASAP7*]
set ::clock_tree_built 1
read_sdc constraints/hdpc_top.func.sdc
set_propagated_clock [all_clocks]

# Route signals on M2 to M7 and the clock on M4 to M7; M8 and M9 carry power only. Over the partitions, which
# block M1 to M6, only M7 is free.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2
pin_access

# Route through any congestion so that the database is written, and read the congestion report. At an adjustment of
# 0.1 the detailed router met 6,000 violations in the stream ports' corner of the south strip.
global_route -congestion_iterations 20 -allow_congestion -verbose -congestion_report_file $build/5_1_congestion.rpt
estimate_parasitics -global_routing

puts "\nbefore repair, global-route parasitics"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Free the scan enable so that hold repair sees the shift paths too. The partitions' chains then reach their
# scan outputs through the AND that holds them low outside shift, timed here at the functional period; they have
# 10 ns in shift, where sign-off times them, so setup repair leaves them alone.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
# The functional constraints cut every path through a partition's scan_in, where no register takes the data in
# func; in shift those paths are timed, and the tester's inputs reach u_slice_0's scan_in through one buffer. Keep
# them cut for setup only, so that hold repair sees them: on the sixth rebuild's top, built without this, shift
# sign-off failed hold at FF by 6.4 ps on scan_in[6] into u_slice_0.
unset_path_exceptions -through [get_pins {u_slice_*/scan_in[*]}]
# With TOP_LEG_BUDGETS=1, hold each partition input's leg to its budget by a max delay to the pin, which keeps the
# view's hold check (leg_budgets.tcl); otherwise keep the setup cut through every partition scan_in.
if {$leg_budgets_on} {
  source flow/hdpc_top/leg_budgets.tcl
} else {
  set_false_path -setup -through [get_pins {u_slice_*/scan_in[*]}]
}

# Repair on the routed estimates, then route the changed nets again. In the first routed pass the extracted long
# spine wires ran up to 110 ps slower and the worst slew was 446 ps against 320, so setup and slew keep that much
# in hand. Setup repair removes no buffer: removing hold buffers of the stage before made the stream inputs miss
# hold, and hold repair then overshot into a setup miss of 47 ps.
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 60 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose -report_file_name $build/5_1_grt_check.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build/5_1_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing

source flow/hdpc_top/clock_report.tcl
report_clock_arrivals "after global route" [interface_registers]

puts "\nafter repair, global-route parasitics"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner {slow fast} {
  puts "$corner corner"
  report_checks -path_delay min_max -scenes $corner -format slack_only -digits 1
}
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1
report_design_area

write_guides $build/5_1_route.guide
write_db $build/5_1_grt.odb
