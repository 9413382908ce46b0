# ECO change list of niu for release 2.2's layout, kept out of the build:
# the make rules read flow/eco/niu.toml only. It names a net of the
# netlist synthesized at commit 6aebc59 (RTL of 2defed4) and runs there, as
# that commit's flow/eco/niu.toml. A later netlist has other net names, and
# its layout carries its own change list.
#
# Entries are tables with a type and its keys, in the order they are applied:
#   { type = "resize", instance = "NAME", cell = "CELL" }
#   { type = "buffer", net = "NET", cell = "BUFFER", loads = ["INSTANCE/PIN"], name = "NEW" }  (loads, name optional)
#   { type = "add_instance", name = "NEW", cell = "CELL", location = [X_UM, Y_UM] }  (location optional)
#   { type = "add_net", name = "NEW" }
#   { type = "connect", pin = "INSTANCE/PIN", net = "NET" }
#   { type = "disconnect", pin = "INSTANCE/PIN" }
# Names are written as the timing reports print them.
#
# scan_in[32] reaches the engine's request synchronizer (the chain's first
# flop) with +11.8 ps of hold at FF in the level's own timing, but +1.7 ps in
# flat timing, where the port's budget follows a partition register's flat
# clock arrival. One more buffer ahead of the flop gives flat timing the top's
# 5 ps hold margin.
changes = [
  { type = "buffer", net = "net11636", cell = "BUFx2_ASAP7_75t_R", loads = ["u_mbist.u_req_sync.stage2$_SDFF_PP0_/SI"], name = "eco_hold_scan_in_32" },
]
