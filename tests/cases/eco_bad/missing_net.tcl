# Synthesized net that the layout lacks
# Expect: no net for the source net u_config_regs._99999_
eco_gate eco_unused NAND2* u_config_regs.result_value[4] {
  A {net u_config_regs._99999_}
}
