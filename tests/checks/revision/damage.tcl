# Bad RTL copies for the REVISION bench

lassign $argv kind root folder
source [file join [file dirname [info script]] .. rtl_copy.tcl]

switch $kind {
  metal_bit {
    set file rtl/sre_pkg.sv
    set old "METAL_REVISION = 4'd0;"
    set new "METAL_REVISION = 4'd1;"
    set note "metal revision bit 0 moved to its tie-high cell, as in release 1.2.1"
  }
  base_layer {
    set file rtl/sre_pkg.sv
    set old "BASE_LAYER_REVISION = 8'd6;"
    set new "BASE_LAYER_REVISION = 8'd5;"
    set note "base-layer revision 5, as in release 1.4"
  }
  decode {
    set file rtl/sre_config_regs.sv
    set old "assign is_revision = (command_address == ADDR_REVISION);"
    set new "assign is_revision = (command_address\[ADDRESS_BITS-1:1\] == ADDR_REVISION\[ADDRESS_BITS-1:1\]);"
    set note "a read of 0x014 is taken as a read of REVISION"
  }
  write {
    set file rtl/sre_config_regs.sv
    set old "assign write_error = command_valid & command_write & ~(is_shadow | ~command_other);"
    set new "assign write_error = command_valid & command_write & ~(is_shadow | ~command_other | is_revision);"
    set note "a write to REVISION is no longer an access error"
  }
  default {
    error "damage: unknown kind $kind"
  }
}

write_damaged_copy $root $file $old $new $folder $note
