# Murun-HDPC partition, scan shift mode
# Written from constraints/hdpc_slice.shift.sdc on build/hdpc_slice/7_eco.v; edit the project SDC, not this file

# the tester's 100 MHz shift clock on the core clock port
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Hold the scan enable high, so that only shift paths reach the registers.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
  [get_ports {cmd_* mul_* ld_* ul_req ul_row[*] ul_chunk[*] ul_hold rst_n slice_id[*] scan_en scan_in[*]}]
set_load -pin_load 5 [all_outputs]

# Budgets on clk count from the clock arrival at u_cmd/pipe[3][34]$_SDFF_PP0_/CLK,
# the register clock pin nearest the mean arrival of clk at the registers of the closed partition
# (354.0 ps slow, 213.4 ps fast, with the corners loaded together).
set_propagated_clock [get_clocks {clk}]

# scan chains, from and to the neighbouring partitions' chains
set_input_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -max 2160 [get_ports {scan_in[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -max 2810 [get_ports {scan_out[*]}]
set_output_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -min 30 [get_ports {scan_out[*]}]

# Keep the functional budgets, because the SRAM inputs and the output registers still see them while shifting.
set_output_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -max 410 [get_ports {coef_data[*] coef_valid}]
set_output_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -min 0 [get_ports {coef_data[*] coef_valid}]
set_output_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -max 470 [get_ports {cand_row[*] cand_valid}]
set_output_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -min 0 [get_ports {cand_row[*] cand_valid}]
set_input_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -max 550 [get_ports {cmd_valid cmd_op[*] cmd_row[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -min 50 [get_ports {cmd_valid cmd_op[*] cmd_row[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -max 560 [get_ports {mul_data[*] mul_valid}]
set_input_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -min 50 [get_ports {mul_data[*] mul_valid}]
set_input_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -max 540 [get_ports {ld_valid ld_row[*] ld_sel[*] ld_data[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -min 0 [get_ports {ld_valid ld_row[*] ld_sel[*] ld_data[*]}]
set_input_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -max 420 [get_ports {ul_req ul_row[*] ul_chunk[*] ul_hold}]
set_input_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -min 0 [get_ports {ul_req ul_row[*] ul_chunk[*] ul_hold}]
set_output_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -max 480 [get_ports {ul_data[*] ul_valid}]
set_output_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -min 0 [get_ports {ul_data[*] ul_valid}]
set_input_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -max 350 [get_ports rst_n]
set_input_delay -clock clk -reference_pin [get_pins {u_cmd/pipe[3][34]$_SDFF_PP0_/CLK}] -min 0 [get_ports rst_n]

# The slice number is tied at the top and differs per instance, so case analysis cannot stand in for it.
# Bound its wires to one core period as a static input and drop hold, which a constant never violates.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {slice_id[*]}]
set_false_path -hold -from [get_ports {slice_id[*]}]
