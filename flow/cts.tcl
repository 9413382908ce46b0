# Clock tree stage: register tree with bounded skew, SRAM clocks on it, latency target, repair

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl
source $flow_dir/clock_procs.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/spare_procs.tcl
source $::env(SETTINGS_TCL)
source $::env(CLOCK_SETTINGS_TCL)

read_db $out/2_4_place.odb
read_timing_setup
release_test_setup
set_routing_layers -signal $routing_signal_layers

# Scan flops and clock gates may change size from here on, not kind.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Repair buffers only where a limit asks, not against crosstalk
set_signoff_parts -noise_cures 0

# SRAM clocks
# The tree builder would give the SRAMs a tree of their own, clocked apart from
# their registers. Their clock gates leave the clock until the register tree
# stands, and then join its nearest leaf net.
set sram_gates [sram_clock_gates]
foreach entry $sram_gates {
  [[lindex $entry 0] findITerm CLK] disconnect
}
puts "clock: [llength $sram_gates] SRAM clock gates held out of the tree"

# Register tree
clock_tree_synthesis -max_skew $clock_max_skew_ps -buf_list $clock_buffers -root_buf $clock_root_buffer
hang_sram_gates $sram_gates $clock_sram_gate
buffer_bare_clocks
detailed_placement

# Constraints again, with budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $flow_dir/timing.tcl
release_test_setup
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hardened blocks' registers with the top's own
if {[info exists clock_balance_blocks] && $clock_balance_blocks} {
  balance_blocks clk $clock_delay_buffer
  read_sdc $::env(SDC)
  source $flow_dir/timing.tcl
  release_test_setup
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Latency target
# A tree that comes in early is delayed at its root, one buffer at a time.
if {$clock_insertion_delay_ps > 0} {
  set latency [mean_latency clk ss]
  set pads 0
  while {$latency < $clock_insertion_delay_ps - $clock_insertion_tolerance_ps} {
    incr pads
    insert_buffer -net [[[block] findBTerm clk] getNet] -buffer_cell $clock_delay_buffer \
      -buffer_name clk_delay$pads -net_name clk_delay$pads
    detailed_placement
    estimate_parasitics -placement
    set latency [mean_latency clk ss]
  }
  # The last delay buffer is sized to land inside the band, since one buffer
  # moves the tree by 20 to 30 ps.
  if {$pads > 0 && $latency > $clock_insertion_delay_ps + $clock_insertion_tolerance_ps} {
    set last ""
    foreach iterm [[[[block] findBTerm clk] getNet] getITerms] {
      if {[string match clk_delay* [[$iterm getInst] getName]]} { set last [[$iterm getInst] getName] }
    }
    set best [[[[block] findInst $last] getMaster] getName]
    set best_error [expr {abs($latency - $clock_insertion_delay_ps)}]
    foreach master $clock_trim_buffers {
      replace_cell [get_cells $last] $master
      set trial [mean_latency clk ss]
      if {abs($trial - $clock_insertion_delay_ps) < $best_error} {
        set best $master
        set best_error [expr {abs($trial - $clock_insertion_delay_ps)}]
      }
    }
    replace_cell [get_cells $last] $best
    detailed_placement
    estimate_parasitics -placement
    set latency [mean_latency clk ss]
  }
  puts [format "clock: mean latency %.1f ps at ss after %d delay buffers, target %s +- %s ps" \
    $latency $pads $clock_insertion_delay_ps $clock_insertion_tolerance_ps]
  if {$latency > $clock_insertion_delay_ps + $clock_insertion_tolerance_ps} {
    error "clock: mean latency [format %.1f $latency] ps is over the target of $clock_insertion_delay_ps ps"
  }
  read_sdc $::env(SDC)
source $flow_dir/timing.tcl
  release_test_setup
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

write_stage 3_1_tree

# Timing repair: setup first, then hold with the level's margin in both modes.
# The shift scenes come after the last estimate and carry no wires until the
# next one. The tree then looks about 120 ps shorter at FF in shift than in
# func, and hold repair put some 2,000 buffers at the top on inputs to the
# partitions against misses that the extracted layout does not have. So the
# wires are estimated again once the shift scenes exist.
add_shift_mode
estimate_parasitics -placement

# At the top, setup repair took the port buffers off two APB address inputs,
# which sign-off requires, and with the buffers held it put inverters ahead
# of them on two scan inputs. So the level can hold the input ports' nets
# and their buffers for every later repair.
if {[info exists clock_keep_port_buffers] && $clock_keep_port_buffers} {
  lassign [input_port_buffers] port_nets port_buffers
  set_dont_touch [get_nets $port_nets]
  set_dont_touch [get_cells $port_buffers]
  puts "clock: [llength $port_nets] input port nets and [llength $port_buffers] buffers held"
}
repair_timing -setup -setup_margin $clock_setup_margin_ps
repair_timing -hold -hold_margin $clock_hold_margin_ps
repair_test_inputs
detailed_placement
check_placement -verbose
check_spares cts
write_stage 3_cts

estimate_parasitics -placement
report_clock_skew -digits 1 > $out/3_cts.skew.rpt
report_clock_latency -digits 1 >> $out/3_cts.skew.rpt
report_stage 3_cts [dict create clock_latency_ss_ps [format %.1f [mean_latency clk ss]] \
  clock_latency_ff_ps [format %.1f [mean_latency clk ff]]]
