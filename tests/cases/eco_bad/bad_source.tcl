# Source of an unknown form
# Expect: is neither a new net, a pin nor a net
eco_move u_config_regs.result_value[4] D {wire u_config_regs.select_error}
