# Pin that carries another net than the description expects
# Expect: carries u_config_regs._0765_, not
eco_expect {driver {driver {driver u_config_regs.u_access_gate.u_cell ENA INV*} A AND3*} B OR3*} A {pin u_config_regs.command_valid QN}
