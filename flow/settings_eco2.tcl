source flow/settings_compact.tcl

# PARITY REGISTER ON SPARE CELLS
# Island 7 sits between the output FIFO's control registers, the AND of the taken beat and the core reset's run
# net, so every tap but the port bit's driver is within 8 um. Its cells cover the register's whole cone.
#   taken_last_n = NAND2(taken, last)        parity     = INV(parity_n)
#   taken_last   = INV(taken_last_n)         run_parity_n = NAND2(run, parity)
#   parity_next  = OAI22(run_parity_n, taken_last, parity, taken_last_n)
#   bit31_n      = AOI22(parity, valid, tie, tie)
# parity_next is 0 in reset (taken is low there), and parity XOR taken_last otherwise.
set eco_register spare_7_sdfh_1
set eco_connections {
  spare_7_nand2_1 A  taken
  spare_7_nand2_1 B  last
  spare_7_nand2_1 Y  taken_last_n
  spare_7_inv_1   A  taken_last_n
  spare_7_inv_1   Y  taken_last
  spare_7_sdfh_1  QN parity_n
  spare_7_inv_2   A  parity_n
  spare_7_inv_2   Y  parity
  spare_7_nand2_2 A  run
  spare_7_nand2_2 B  parity
  spare_7_nand2_2 Y  run_parity_n
  spare_7_oai22_1 A1 run_parity_n
  spare_7_oai22_1 A2 taken_last
  spare_7_oai22_1 B1 parity
  spare_7_oai22_1 B2 taken_last_n
  spare_7_oai22_1 Y  parity_next
  spare_7_sdfh_1  D  parity_next
  spare_7_sdfh_1  CLK clock
  spare_7_aoi22_1 A1 parity
  spare_7_aoi22_1 A2 valid
  spare_7_aoi22_1 Y  bit31_n
}

# The port bit's driver takes bit31_n, one inverter ahead of its port buffer.
set eco_port {out_tdata[31]}
set eco_port_signal bit31_n

# ROUTING
# New connections in M2 to M4 only, so that V4 and the layers above stay as made. Nets within the window around the
# island and the taps are held as fixed wiring while the new connections are routed.
set eco_layers {M2 M4}
set eco_window_margin 6.0
set eco_access_length 0.4
