# Bad RTL copies for the ERROR_STATUS benches

lassign $argv kind root folder
source [file join [file dirname [info script]] .. rtl_copy.tcl]

set file rtl/sre_config_regs.sv
set event_line "assign error_event = {access_error, reload, input_error_add != 2'd0};"
set clear_line "assign error_clear = {3{command_valid & command_write & ~command_other}} & command_word\[2:0\];"
set update_line "error_status <= error_event | (error_status & ~error_clear);"
set read_line "register_value\[2:0\] = register_value\[2:0\] | error_status;"

switch $kind {
  clear_any_write {
    set old $clear_line
    set new "assign error_clear = {3{command_valid & command_write & ~command_other}};"
    set note "every write to ERROR_STATUS clears all three bits"
  }
  clear_on_read {
    set old $clear_line
    set new "assign error_clear = {3{command_valid & ~command_other}} & command_word\[2:0\];"
    set note "the clear ignores the write bit, so a read clears too"
  }
  saturated_no_set {
    set old $event_line
    set new "assign error_event = {access_error & (access_errors != COUNT_MAX), reload & (config_errors != COUNT_MAX), (input_error_add != 2'd0) & (input_errors != COUNT_MAX)};"
    set note "a bit is set only while its counter is below 0xFFFF"
  }
  no_reset {
    set old "error_status <= '0;"
    set new "error_status <= error_status;"
    set note "the reset leaves the status bits"
  }
  read_access_error {
    set old "& ~(is_shadow | is_status | is_revision | ~command_other | (is_vector & ~command_busy));"
    set new "& ~(is_shadow | is_status | is_revision | (is_vector & ~command_busy));"
    set note "a read of ERROR_STATUS is still an access error"
  }
  write_access_error {
    set old "assign write_error = command_valid & command_write & ~(is_shadow | ~command_other);"
    set new "assign write_error = command_valid & command_write & ~is_shadow;"
    set note "a write of ERROR_STATUS is still an access error"
  }
  bits_swapped {
    set old $read_line
    set new "register_value\[2:0\] = register_value\[2:0\] | {error_status\[0\], error_status\[1\], error_status\[2\]};"
    set note "the read returns bits 0 and 2 swapped"
  }
  clear_over_set {
    set old $update_line
    set new "error_status <= (error_event | error_status) & ~error_clear;"
    set note "a clear wins over a set in the same cycle"
  }
  reserved_bits {
    set old $read_line
    set new "register_value\[3:0\] = register_value\[3:0\] | {1'b1, error_status};"
    set note "bit 3 of ERROR_STATUS reads 1"
  }
  answered_at_017 {
    set old "command_other <= (cmd_address != ADDR_ERROR_STATUS);"
    set new "command_other <= (cmd_address\[ADDRESS_BITS-1:1\] != ADDR_ERROR_STATUS\[ADDRESS_BITS-1:1\]);"
    set note "0x017 is decoded as ERROR_STATUS"
  }
  clear_without_take {
    set old $clear_line
    set new "assign error_clear = {3{command_write & ~command_other}} & command_word\[2:0\];"
    set note "the clear ignores the take, so a beat that only carries the address clears again"
  }
  count_of_one {
    set old $event_line
    set new "assign error_event = {access_error, reload, input_error_add\[0\]};"
    set note "the input error bit is set by a count of 1 alone, not by a count of 2"
  }
  every_open {
    set old $event_line
    set new "assign error_event = {access_error, open_pending, input_error_add != 2'd0};"
    set note "every frame open sets the config error bit, a passing set too"
  }
  config_saturated_no_set {
    set old $event_line
    set new "assign error_event = {access_error, reload & (config_errors != COUNT_MAX), input_error_add != 2'd0};"
    set note "bit 1 is set only while CONFIG_ERRORS is below 0xFFFF"
  }
  config_wraps {
    set old "end else if (config_errors != COUNT_MAX) begin"
    set new "end else begin"
    set note "CONFIG_ERRORS wraps from 0xFFFF to 0"
  }
  config_stops_short {
    set old "end else if (config_errors != COUNT_MAX) begin"
    set new "end else if (config_errors != COUNT_MAX - 16'd1) begin"
    set note "CONFIG_ERRORS saturates at 0xFFFE"
  }
  config_saturated_no_clear {
    set old $clear_line
    set new "assign error_clear = {3{command_valid & command_write & ~command_other}} & command_word\[2:0\] & {1'b1, config_errors != COUNT_MAX, 1'b1};"
    set note "a write of 1 leaves bit 1 while CONFIG_ERRORS holds 0xFFFF"
  }
  default {
    error "damage: unknown kind $kind"
  }
}

write_damaged_copy $root $file $old $new $folder $note
