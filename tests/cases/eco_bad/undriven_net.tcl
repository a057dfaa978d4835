# New net without a driver
# Expect: new net eco_undriven has 0 drivers
eco_move u_config_regs.result_value[4] D eco_undriven
