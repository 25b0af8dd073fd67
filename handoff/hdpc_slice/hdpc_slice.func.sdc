# Murun-HDPC partition, functional mode
# Written from constraints/hdpc_slice.func.sdc on build/hdpc_slice/7_eco.v; edit the project SDC, not this file

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold scan off, because the shift mode has its own constraint set.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# drivers and loads
# The partition's timing views are written without the clock's driving cell, which the view would otherwise
# count into every arc; the top times the real driver.
if {![info exists ::slice_timing_view]} {
  set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports clk]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [get_ports {cmd_* mul_* ld_* ul_req ul_row[*] ul_chunk[*] ul_hold rst_n slice_id[*] scan_en scan_in[*]}]
set_load -pin_load 5 [all_outputs]

# Budgets on clk count from the clock arrival at u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK,
# the register clock pin nearest the mean arrival of clk at the registers of the closed partition
# (361.7 ps slow, 214.5 ps fast, with the corners loaded together).
set_propagated_clock [get_clocks {clk}]

# multiplier loop, to and from the spine's capture and broadcast registers
set_output_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -max 410 [get_ports {coef_data[*] coef_valid}]
set_output_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -min 0 [get_ports {coef_data[*] coef_valid}]
set_output_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -max 470 [get_ports {cand_row[*] cand_valid}]
set_output_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -min 0 [get_ports {cand_row[*] cand_valid}]
set_input_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -max 550 [get_ports {cmd_valid cmd_op[*] cmd_row[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -min 50 [get_ports {cmd_valid cmd_op[*] cmd_row[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -max 560 [get_ports {mul_data[*] mul_valid}]
set_input_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -min 50 [get_ports {mul_data[*] mul_valid}]

# load and unload chains
set_input_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -max 540 [get_ports {ld_valid ld_row[*] ld_sel[*] ld_data[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -min 0 [get_ports {ld_valid ld_row[*] ld_sel[*] ld_data[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -max 420 [get_ports {ul_req ul_row[*] ul_chunk[*] ul_hold}]
set_input_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -min 0 [get_ports {ul_req ul_row[*] ul_chunk[*] ul_hold}]
set_output_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -max 480 [get_ports {ul_data[*] ul_valid}]
set_output_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -min 0 [get_ports {ul_data[*] ul_valid}]

# synchronous reset from the pair's register in the spine
set_input_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -max 350 [get_ports rst_n]
set_input_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -min 0 [get_ports rst_n]

# The scan ports carry no data in this mode, but the last flop of each chain still drives scan_out. Give them
# the budget of the other ports whose far end is a neighbour, so that their wires stay bounded.
set_input_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -max 400 [get_ports {scan_in[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -max 400 [get_ports {scan_out[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_lanes/g_pivot[0].pivot_row[425]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[*]}]

# The slice number is tied at the top and differs per instance, so case analysis cannot stand in for it.
# Bound its wires to one period as a static input and drop hold, which a constant never violates.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {slice_id[*]}]
set_false_path -hold -from [get_ports {slice_id[*]}]
