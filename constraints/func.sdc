# Jaluit-SRE functional mode

# Core clock, 1.188 GHz
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held low in functional operation, so the scan multiplexers
# and the clock gates' test inputs are not timed here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
