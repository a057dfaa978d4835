# Metal revision 1: error status register

# Move metal revision bit 0 to its tie-high cell
eco_tie u_config_regs.u_metal_revision_0 1

# Decode address 0x016 (binary 00 0001 0110) from the command stage's
# input, a cycle ahead, into a free-running spare flip-flop that holds it
# inverted, so that its QN is high at 0x016. Each gate of the first level
# is high where its bits match the address. The input bits are the outputs
# of inverters, whose inputs carry the complements.
eco_gate eco_command_match_9_8 NOR2* u_config_regs.command_address[9] {
  A {pin u_config_regs.command_address[9] D copy}
  B {pin u_config_regs.command_address[8] D copy}
}
eco_gate eco_command_match_7_6 NOR2* u_config_regs.command_address[6] {
  A {pin u_config_regs.command_address[7] D copy}
  B {pin u_config_regs.command_address[6] D copy}
}
eco_gate eco_command_match_5_3 NOR2* u_config_regs.command_address[5] {
  A {pin u_config_regs.command_address[5] D copy}
  B {pin u_config_regs.command_address[3] D copy}
}
eco_gate eco_command_match_4_2 NOR2* u_config_regs.command_address[4] {
  A {pin {driver u_config_regs.command_address[4] D INV*} A}
  B {pin {driver u_config_regs.command_address[2] D INV*} A}
}
eco_gate eco_command_match_1_0 OA21* u_config_regs.command_address[0] {
  A1 {pin u_config_regs.command_address[1] D copy}
  B {pin {driver u_config_regs.command_address[0] D INV*} A}
}
eco_gate eco_command_miss_9_6 NAND2* eco_command_match_9_8 {
  A eco_command_match_9_8
  B eco_command_match_7_6
}
eco_gate eco_command_miss_5_2 NAND2* eco_command_match_5_3 {
  A eco_command_match_5_3
  B eco_command_match_4_2
}
eco_gate eco_command_match_9_2 NOR2* eco_command_miss_9_6 {
  A eco_command_miss_9_6
  B eco_command_miss_5_2
}
eco_gate eco_command_other_next NAND2* eco_command_match_9_2 {
  A eco_command_match_9_2
  B eco_command_match_1_0
}
eco_gate eco_command_status SDFH* u_config_regs.select_error {
  D eco_command_other_next
}

# The command stage's errors are read by select_error, whose input is an
# inverter of ~read_error, an AO21 whose B input is an OR4 with
# ~command_valid on A, and by the access error counter's clock enable, an
# inverter of an AND3 of logic_rst_n, ~write_error and ~read_error, whose B
# input is an OR3 with ~command_valid on B. Both ~command_valid inputs move
# to a net that is also high at 0x016, which takes reads and writes of
# 0x016 out of both errors.
set read_error_n {driver {driver {driver u_config_regs.select_error D INV*} A AO21*} B OR4*}
set write_error_n {driver {driver {driver u_config_regs.u_access_gate.u_cell ENA INV*} A AND3*} B OR3*}
eco_gate eco_command_valid_n AO21* $read_error_n {
  A1 eco_command_status
  A2 eco_command_status
  B {pin u_config_regs.command_valid QN copy}
}
eco_expect $read_error_n A {pin u_config_regs.command_valid QN}
eco_move $read_error_n A eco_command_valid_n
eco_expect $write_error_n B {pin u_config_regs.command_valid QN}
eco_move $write_error_n B eco_command_valid_n

# Decode a write to 0x016, next to the status bits that it clears
eco_gate eco_command_write NOR2* u_config_regs.command_write {
  A {pin u_config_regs.command_valid QN copy}
  B {pin u_config_regs.command_write QN copy}
}
eco_gate eco_status_write AO21* u_config_regs.result_value[1] {
  A1 eco_command_write
  A2 eco_command_status
}

# Carry the decode to the select stage in a second free-running flip-flop,
# whose QN is high except at 0x016
eco_gate eco_select_status_n SDFH* u_config_regs.result_value[0] {
  D eco_command_status
}

# Build each status bit from a spare flip-flop, which holds the bit, so its
# QN is the complement. The bit is set by its counter's clock enable, which
# is an event or the reset, kept while no write of 1 clears it, and cleared
# in reset. A set wins over a clear in the same cycle. The bit is read into
# result_value, which holds the register value inverted.
foreach {bit gate} {
  0 u_config_regs.u_input_gate.u_cell
  1 u_config_regs.u_config_gate.u_cell
  2 u_config_regs.u_access_gate.u_cell
} {
  eco_gate eco_error_status_${bit}_n SDFH* $gate [list \
    D eco_error_status_${bit}_next]
  eco_gate eco_error_status_${bit}_kept AOI21* eco_error_status_${bit}_n [list \
    A1 eco_status_write \
    A2 [list pin u_config_regs.command_value\[$bit\] QN copy] \
    B eco_error_status_${bit}_n]
  eco_gate eco_error_status_${bit}_next OA21* $gate [list \
    A1 [list pin $gate ENA] \
    A2 eco_error_status_${bit}_kept \
    B {pin u_reset_sync.third_stage QN inverse}]
  eco_gate eco_result_value_${bit} OA21* u_config_regs.result_value\[$bit\] [list \
    A1 eco_select_status_n \
    A2 eco_error_status_${bit}_n \
    B [list pin u_config_regs.result_value\[$bit\] D]]
  eco_move u_config_regs.result_value\[$bit\] D eco_result_value_${bit}
}

# Stitch each new flip-flop into the shortest scan chain, with a spare
# buffer on each of its two links for hold
eco_scan eco_command_status -in BUF* -out BUF*
eco_scan eco_select_status_n -in BUF* -out BUF*
eco_scan eco_error_status_0_n -in BUF* -out BUF*
eco_scan eco_error_status_1_n -in BUF* -out BUF*
eco_scan eco_error_status_2_n -in BUF* -out BUF*
