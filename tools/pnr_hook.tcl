# The router's own settings, which the flow's scripts ask for by name
# (flow/timing.tcl); sourced by every stage whose level sets one.

# Percent of cell area that one percent of the period is worth to the repairs.
# The router's default is 1.2; it advises 10 to 30 where cell area counts for
# little and the core has room.
proc router_area_per_period {ratio} {
  set_opt_config -area_per_period $ratio
  puts "router: repairs price one percent of the period at $ratio percent of cell area"
}
