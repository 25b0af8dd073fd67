# Murun-HDPC top level, timing repair after the clock tree

source flow/hdpc_top/setup.tcl
read_db $build/4_2_cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# Free the hold buffers, which the fractional-drive exclusion bars too. The stream inputs each want 60 to 130 ps
# of hold delay, because their minimum input delay counts from the early arrival at the registers.
unset_dont_use [get_lib_cells HB*_ASAP7*]

# Read the constraints as after the tree; partition_latency.tcl stood in for the tree and is not read.
set ::clock_tree_built 1
read_sdc constraints/hdpc_top.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
# The partitions' input budgets are not held by an output delay at the partition pins: OpenSTA then ends paths at
# the pin and drops the view's own setup and hold checks there, so hold repair no longer sees those inputs (the
# eighth clean rebuild's top, built so, missed hold at FF by 8.6 ps at u_slice_0/ld_sel[2] and by 20.2 ps in shift
# at scan_in[7] into u_slice_0, where the flow read +9.7 ps). leg_budgets.tcl sets a max delay to each pin instead,
# which keeps the hold checks, with each pin's view setup time taken out of it.

# Repair setup and hold at SS and FF together, with a hold margin of 10 ps. Keep hold repair from spending setup:
# with setup violations allowed, setup went from -11 to -291 ps over hold repair and legalisation.
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
puts "\nafter setup repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
repair_timing -hold -hold_margin 10
puts "\nafter hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
detailed_placement
check_placement -verbose -report_file_name $build/4_3_cts_repair_check.rpt
global_connect
estimate_parasitics -placement

source flow/hdpc_top/clock_report.tcl
report_clock_arrivals "after repair" [interface_registers]

puts "\nafter repair"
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
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -digits 1
report_design_area

write_db $build/4_3_cts_repair.odb
source flow/hdpc_top/report_timing.tcl
