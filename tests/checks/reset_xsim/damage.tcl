# Bad RTL copies for the reset simulation

lassign $argv kind root folder
source [file join [file dirname [info script]] .. rtl_copy.tcl]

switch $kind {
  markers {
    set file rtl/sre_skid_buffer.sv
    set old "      if (!port_rst_n) begin\n        out_data\[WIDTH-1 -: MARKER_BITS\] <= '0;\n      end else if (head_load) begin"
    set new "      if (head_load) begin"
    set note "the skid buffers' marker bits are no longer reset"
  }
  strength {
    set file rtl/sre_config_regs.sv
    set old "      default: reset_value = 32'(RESET_STRENGTH);"
    set new "      default: reset_value = 'x;"
    set note "STRENGTH has an unknown reset value"
  }
  default {
    error "damage: unknown kind $kind"
  }
}

write_damaged_copy $root $file $old $new $folder $note
