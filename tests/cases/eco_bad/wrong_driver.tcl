# Driver of another kind than the description expects
# Expect: not by NAND2*
eco_move {driver u_config_regs.select_error D NAND2*} A eco_unused
