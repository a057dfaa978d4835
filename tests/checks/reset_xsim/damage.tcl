# Bad RTL copies for the reset simulation

lassign $argv kind root folder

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

set handle [open [file join $root $file] r]
set text [read $handle]
close $handle
if {[string first $old $text] < 0} {
  error "damage: $file no longer holds the text to change"
}
file mkdir $folder
set handle [open [file join $folder [file tail $file]] w]
puts -nonewline $handle [string map [list $old $new] $text]
close $handle
puts "damage: $note, in a copy of $file"
