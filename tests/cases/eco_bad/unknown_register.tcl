# Unknown register
# Expect: no instance or register u_config_regs.no_such_register
eco_move u_config_regs.no_such_register D eco_unused
