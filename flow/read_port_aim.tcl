# READ PORT AIM
# The repairs keep one setup aim for the whole block, which the SRAM read endpoints cannot reach much beyond. The
# register file's read ports must keep 1.0 ns at sign-off, and the flow can read them up to 0.12 ns better than
# sign-off does, so their data registers get 0.7 ns more setup uncertainty here, in the flow's repairs only. The
# constraints that sign-off and the hand-off read do not carry it.
set read_port_registers [get_pins -quiet {u_operand_rf/g_read\[*\].data\[*\]*/CLK}]
if {[llength $read_port_registers] != 32} {
  error "read port aim: [llength $read_port_registers] data register clock pins found, 32 expected"
}
set_clock_uncertainty -setup 0.95 $read_port_registers
