# ECO change list of niu, applied on the routed database ahead of the ECO stage's repair.
# Entries are tables with a type and its keys, in the order they are applied:
#   { type = "resize", instance = "NAME", cell = "CELL" }
#   { type = "buffer", net = "NET", cell = "BUFFER", loads = ["INSTANCE/PIN"], name = "NEW" }  (loads, name optional)
#   { type = "add_instance", name = "NEW", cell = "CELL", location = [X_UM, Y_UM] }  (location optional)
#   { type = "add_net", name = "NEW" }
#   { type = "connect", pin = "INSTANCE/PIN", net = "NET" }
#   { type = "disconnect", pin = "INSTANCE/PIN" }
# Names are written as the timing reports print them.

changes = []
