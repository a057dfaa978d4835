# Pin that carries another net than the description expects
# Expect: carries u_config_regs._1720_, not
eco_expect {driver u_config_regs.select_error D INV*} A {pin u_config_regs.command_valid QN}
