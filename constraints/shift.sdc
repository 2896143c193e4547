# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 24 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds both scan controls high, so every flop loads its scan input and the resets follow their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs and the sensor have a typical view alone, which stands in at every corner, so they carry 10% both ways.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_256x34 */thermal_sensor}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -early 1.10 -cell_check $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# CLK PORTS
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]

# west, east and sensor alarm
set core_inputs [get_ports -filter "direction == input" {west_* east_* rst_n}]
set core_outputs [get_ports -filter "direction == output" {west_* east_* sensor_alarm}]
set_input_delay {*}$at_clk -max 4000 $core_inputs
set_input_delay {*}$at_clk -min 0 $core_inputs
set_output_delay {*}$at_clk -max 4000 $core_outputs
set_output_delay {*}$at_clk -min 0 $core_outputs

# scan chains 0 to 14
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                             scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$at_clk -max 4000 $chain_inputs
set_input_delay {*}$at_clk -min 0 $chain_inputs
set_output_delay {*}$at_clk -max 4000 $chain_outputs
set_output_delay {*}$at_clk -min 0 $chain_outputs

# RING_CLK PORTS
set at_ring_clk [at_mean_arrival ring_clk]

# ring
set ring_inputs [get_ports {ring_rst_n ring_in[*]}]
set_input_delay {*}$at_ring_clk -max 4000 $ring_inputs
set_input_delay {*}$at_ring_clk -min 0 $ring_inputs
set_output_delay {*}$at_ring_clk -max 4000 [get_ports ring_out[*]]
set_output_delay {*}$at_ring_clk -min 0 [get_ports ring_out[*]]

# scan chain 15
set_input_delay {*}$at_ring_clk -max 4000 [get_ports scan_in[15]]
set_input_delay {*}$at_ring_clk -min 0 [get_ports scan_in[15]]
set_output_delay {*}$at_ring_clk -max 4000 [get_ports scan_out[15]]
set_output_delay {*}$at_ring_clk -min 0 [get_ports scan_out[15]]

# CROSSINGS
# The functional crossings between the two clocks stay in the netlist during shift, although no chain mixes clocks.
# They keep the functional bound of 800 ps from launch to capture and no hold check, as in functional mode.
set crossing_bound 800
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# The ring reset pin also holds the ring's handshake lines low ahead of their synchroniser in the core, so that the
# core sees no power-up request. It is asynchronous to clk, and that synchroniser takes its changes as it takes the
# lines' own, so its path into clk has no bound.
set_false_path -from [get_ports ring_rst_n] -to [get_clocks clk]
