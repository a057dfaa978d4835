# Jaluit-SRE scan shift mode

# Tester clock, 200 MHz
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is left free, so that its own transitions are timed at the
# tester clock along with the shift links and the capture paths. Held at 1,
# it turns off the clock gates' rising clock arc in the kit's Liberty, so a
# timer that reads that Liberty leaves every register behind a gate untimed.

source [file join [file dirname [info script]] common.sdc]
