# Self-test input of the ECO stage: the instance is not in the routed partition
changes = [
  { type = "resize", instance = "u_absent.eco_probe", cell = "BUFx4_ASAP7_75t_R" },
]
