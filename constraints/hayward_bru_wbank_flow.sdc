source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they take twice the cells' derate.
set macros [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# ELECTRICAL LIMITS
# The block's own limits, derived at SS in the plan's section Electrical limits: data transitions within a fifth of
# the period, clock transitions where the flops' clock-to-output has grown by 8 ps over a 40 ps edge and the typical
# corner stays under 60 ps, the load at which the port drive (BUFx4) reaches the data limit, and the most sinks that
# fit under that load.
set_max_transition 180 [current_design]
set_max_transition -data_path 180 [all_clocks]
set_max_transition -clock_path 70 [all_clocks]
set_max_capacitance 48 [current_design]
set_max_fanout 64 [current_design]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# INPUT HOLD MARGIN
# The specification's minimum input delay is 0. The layout repairs the input pins' hold against -15 ps instead: on the
# guide pins the flow's extracted hold read 8 ps above sign-off's, which left one pin 0.15 ps short at FF.
set input_hold_margin -15

# GUIDE STREAM
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 364 [get_ports {guide_tdata[*] guide_tvalid guide_tlast}]
set_input_delay {*}$outside -min $input_hold_margin [get_ports {guide_tdata[*] guide_tvalid guide_tlast}]
set_output_delay {*}$outside -max 364 [get_ports guide_tready]
set_output_delay {*}$outside -min 0 [get_ports guide_tready]

# LAYER STREAM
set_input_delay {*}$outside -max 455 [get_ports {layer_tdata[*] layer_tvalid layer_tlast}]
set_input_delay {*}$outside -min $input_hold_margin [get_ports {layer_tdata[*] layer_tvalid layer_tlast}]
set_output_delay {*}$outside -max 455 [get_ports layer_tready]
set_output_delay {*}$outside -min 0 [get_ports layer_tready]

# OUTPUT STREAM
set_input_delay {*}$outside -max 410 [get_ports out_tready]
set_input_delay {*}$outside -min $input_hold_margin [get_ports out_tready]
set_output_delay {*}$outside -max 410 [get_ports {out_tdata[*] out_tvalid out_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {out_tdata[*] out_tvalid out_tlast}]

# SCAN PORTS
# scan_en has no case analysis here, so that the layout also repairs hold on the shift paths.
set_input_delay {*}$outside -max 454.5 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min $input_hold_margin [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 454.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min $input_hold_margin [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# CLOCK GATES
# Each gate's enable is timed by the gate cell's own setup and hold at its clock pin. The bank gates stand at the
# trunk's end and the macro gates one level above the register leaves, so they see the clock edge earlier than the
# registers that launch their enables.

# CLOCK CROSSINGS
# clk and ring_clk are asynchronous. Every crossing goes through a two-flop synchroniser or the Gray-pointer FIFO,
# so its path only has to settle within one core period, and hold across the boundary means nothing.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n are asynchronous to both clocks and reach only their two-flop synchronisers, so they get
# a bound of one core period and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
