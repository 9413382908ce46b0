# Self-test input of the ECO stage: the net is not in the routed partition
changes = [
  { type = "buffer", net = "eco_absent_net", cell = "BUFx2_ASAP7_75t_R" },
]
