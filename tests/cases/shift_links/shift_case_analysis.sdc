# Jaluit-SRE scan shift mode of release 1.3

# Tester clock, 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is held high while the chains shift, so every flip-flop loads
# its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. .. .. constraints common.sdc]
