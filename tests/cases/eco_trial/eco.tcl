# Access error flag and metal revision 1

# Move metal revision bit 0 to its tie-high cell
eco_tie u_config_regs.u_metal_revision_0 1

# Take a spare flip-flop for the flag near the read data register of
# REVISION[4]. It holds the flag inverted, as access_error_clear does, so
# its QN output is the flag.
eco_gate eco_access_error SDFH* u_config_regs.result_value[4] {
  D eco_access_error_next
}

# Clear the flag in reset and set it on an access error. The access error
# counter's clock gate is enabled by an access error or the reset, and the
# reset is the third stage of the synchronizer, taken from the buffer or
# inverter of its tree nearest the gate.
eco_gate eco_access_error_next OAI21* eco_access_error {
  A1 eco_access_error
  A2 {pin u_config_regs.u_access_gate.u_cell ENA}
  B {pin u_reset_sync.third_stage QN inverse}
}

# Gate the flag into bit 4 of the read value. result_value holds the value
# inverted and reads 1 on an error or a match vector read, so its input
# keeps the old one except at address 0x015 with the flag set and neither
# select_error nor select_vector set, where it reads 0. The address is
# decoded by the AND4 that drives u_config_regs._0867_ in the netlist of
# 2c7dbf3, whose other REVISION bits read it.
eco_gate eco_error_or_vector NAND2* u_config_regs.result_value[4] {
  A {pin u_config_regs.select_error QN}
  B {pin u_config_regs.select_vector QN}
}
eco_gate eco_revision_flag_n NAND2* u_config_regs.result_value[4] {
  A {net u_config_regs._0867_}
  B eco_access_error
}
eco_gate eco_result_value_4 OA21* u_config_regs.result_value[4] {
  A1 eco_error_or_vector
  A2 eco_revision_flag_n
  B {pin u_config_regs.result_value[4] D}
}
eco_move u_config_regs.result_value[4] D eco_result_value_4

# Stitch the flag flip-flop into the shortest scan chain, so that scan
# still reaches every flip-flop
eco_scan eco_access_error
