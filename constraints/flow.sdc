# Jaluit-SRE layout constraints

# Core clock, 1.188 GHz
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is left free, so that placement and repair see the functional
# paths and the shift paths together and pad the shift paths for hold.

# Times SS and FF in one session, so the SRAMs take the wider of the two
# corners' scales
set ::sdc_corner {SS FF}
source [file join [file dirname [info script]] common.sdc]

# Scan enable changes only under the 5 ns shift clock, which is more than
# five functional periods, and it is held low in functional operation. Its
# paths therefore get five periods for setup and keep their hold check at
# the launching edge.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
