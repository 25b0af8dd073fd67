# Murun-HDPC top level, scan shift mode

# clocks
# Both clock ports carry the tester's 100 MHz shift clock.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold at the partitions' inputs. Their timing views leave out the partition's own 5% early and late derates, so
# they ask less hold than the partition does; at the partition's inputs that share was up to 24.2 ps at FF and up
# to 41.2 ps at SS (fifth rebuild's partition, release_slice_5), where flat hold at the partitions' inputs had 45.0 ps
# or more at SS (release_flat_5). Give the
# checks at the views' clock pins 25 ps more hold uncertainty. Flat timing reads the partitions as netlists with
# their own derates, has no view cell, and keeps the 8 ps.
if {[llength [get_lib_cells -quiet */hdpc_slice]] > 0} {
  set_clock_uncertainty -hold 33 [get_pins u_slice_*/clk]
}

# Hold the scan enable high, so that only shift paths are timed.
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The partition's SRAMs have a typical view only, and its abstract carries their arcs, so derate it by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */hdpc_slice]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */hdpc_slice]

# drivers and loads
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set reset_inputs [get_ports {rst_n rst_reg_n}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[10]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[10]}]
set register_scan_input [get_ports {scan_in[9]}]
set register_scan_output [get_ports {scan_out[9]}]

set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [get_ports {clk clk_reg}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $stream_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $register_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $reset_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in[*]}]
set_load -pin_load 5 $stream_outputs
set_load -pin_load 10 $register_outputs
set_load -pin_load 5 [get_ports {scan_out[*]}]

source /opt/signoff/sdc.tcl

# load and unload streams, from and to the adjacent sparse-phase decoder
set core_outside [at_mean_arrival clk]
set_input_delay {*}$core_outside -max 450 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 450 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# register port
set register_outside [at_mean_arrival clk_reg]
set_input_delay {*}$register_outside -max 2000 $register_inputs
set_input_delay {*}$register_outside -min 0 $register_inputs
set_output_delay {*}$register_outside -max 2000 $register_outputs
set_output_delay {*}$register_outside -min 0 $register_outputs

# scan chains, against the tester; chain 9 is the register port's
set_input_delay {*}$core_outside -max 2000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$register_outside -max 2000 $register_scan_input
set_input_delay {*}$register_outside -min 0 $register_scan_input
set_output_delay {*}$register_outside -max 2000 $register_scan_output
set_output_delay {*}$register_outside -min 0 $register_scan_output

# The resets are asynchronous at the pins and enter two-flop synchronisers. Bound their wires to one core period
# and drop hold, which has no meaning for an asynchronous edge.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The handshakes between the register port and the core stay asynchronous in this mode, since no chain mixes the
# two domains. Bound them as in the functional mode and drop hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
