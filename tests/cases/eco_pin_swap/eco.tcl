# Pin swaps on release 1.1

# Swap the inputs of three gates of the register read path. Each gate is
# symmetric in the swapped pins, so the block keeps the function of release
# 1.1 while six nets are routed again. The gate names are those of r14's
# routed layout.
eco_swap u_config_regs._2489_ A B
eco_swap u_config_regs._2496_ A B
eco_swap u_config_regs._2502_ A B
