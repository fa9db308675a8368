source /opt/signoff/sdc.tcl

# CLOCKS
# In shift both clocks come from one tester waveform at 100 MHz, rising at 0 and falling at 5 ns, so they are timed as
# one synchronous pair (the interface specification, scan section).
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]
create_clock -name ring_clk -period 10000 -waveform {0 5000} [get_ports ring_clk]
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
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# MODE
# Scan shift: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# STREAMS
set_input_delay {*}$outside -max 2000 [get_ports {guide_tdata[*] guide_tvalid guide_tlast layer_tdata[*] layer_tvalid layer_tlast out_tready}]
set_input_delay {*}$outside -min 0 [get_ports {guide_tdata[*] guide_tvalid guide_tlast layer_tdata[*] layer_tvalid layer_tlast out_tready}]
set_output_delay {*}$outside -max 2000 [get_ports {guide_tready layer_tready out_tdata[*] out_tvalid out_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {guide_tready layer_tready out_tdata[*] out_tvalid out_tlast}]

# REGISTER RING
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# CLOCK CROSSINGS
# Paths between clk and ring_clk are timed as synchronous, setup and hold, with no exception on the scan chain
# crossings: each passes a lockup latch that opens while its launching clock is low, and ends on a scan flop's SI pin.
# The exceptions below name only D pins of scan flops that take functional data from the other clock: synchroniser
# first stages, the crossing FIFO's readers and the status copy. With scan_en at 1 a scan flop loads SI, so these D
# pins capture nothing in this mode (checks/scan_shift_tb.sv drives random functional inputs during the shift to show
# it). Their setup stays timed at the shift period; their hold across the two trees is not checked here, and the
# functional mode bounds them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins {u_cfifo.u_write_gray_sync.stage1*/D u_config.u_req_sync.stage1*/D
  u_config.wt_data*/D u_config.wt_valid*/D u_config.write_addr*/D u_config.word_count*/D u_config.sticky*/D
  u_config.enable*/D u_config.flush*/D u_config.par_we*/D}]
# The weight-word assembly's clock gate takes its enable from the crossing FIFO's entries. scan_en holds every clock
# gate open in this mode, so that enable pin captures nothing either, and its hold is not checked here.
set_false_path -hold -from [get_clocks ring_clk] -to [get_pins u_config.u_word_gate.u_icg/ENA]
# The same for the D pins in the ring_clk domain that take functional data from clk.
set_false_path -hold -from [get_clocks clk] -to [get_pins {u_cfifo.u_read_gray_sync.stage1*/D u_ring.u_ack_sync.stage1*/D
  u_ring.status_copy*/D}]

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n are asynchronous to both clocks and reach only their two-flop synchronisers, so they get
# a bound of one core period and no hold check.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
