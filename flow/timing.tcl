# Clock wires on M5, as the tree will route them; the derates come with the constraints

set_wire_rc -clock -layer M5

# The partition's core-link inputs are timed in the layout with a margin over
# their budget, because at the top the mean register arrival sits behind the
# partition's own and the strip buffers leave the budget short there. The
# budget itself stays as the constraints give it.
if {[info exists ::timing_link_input_margin_ps] && [info exists ::clock_reference]} {
  set_input_delay {*}$::clock_reference -max [expr {430 + $::timing_link_input_margin_ps}] \
    [get_ports -filter "direction == input" cl_*]
  puts "timing: core-link inputs at [expr {430 + $::timing_link_input_margin_ps}] ps in the layout"
} elseif {[info exists ::timing_link_input_margin_ps]} {
  error "timing: no clock reference from the constraints for the core-link margin"
}

# Layout-only hold margin on the inputs that the level names
if {[info exists ::timing_port_hold_margin_ps]} {
  if {[info exists ::clk_reference]} {
    set reference $::clk_reference
  } elseif {[info exists ::clock_reference]} {
    set reference $::clock_reference
  } else {
    error "timing: no clock reference from the constraints for the port hold margin"
  }
  set ports [get_ports -filter "direction == input" $::timing_port_hold_ports]
  set_input_delay {*}$reference -min [expr {-$::timing_port_hold_margin_ps}] $ports
  puts "timing: [llength $ports] inputs padded for hold by $::timing_port_hold_margin_ps ps in the layout"
}

# Price of speed in cell area for the repairs, where the level gives one: the
# percent of area that one percent of the period is worth. The setting is the
# router's own, so its hook (PNR_HOOK, in tools/) applies it.
if {[info exists ::timing_area_per_period]} {
  if {![info exists ::env(PNR_HOOK)]} {
    error "timing: the level sets area_per_period, but no router hook is given (PNR_HOOK)"
  }
  source $::env(PNR_HOOK)
  router_area_per_period $::timing_area_per_period
}
