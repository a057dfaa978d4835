# Spare kind that no island holds
# Expect: no free spare of kind NOSUCHCELL* is left
eco_gate eco_nothing NOSUCHCELL* u_config_regs.result_value[4] {}
