# Worst slack of the paths across the partition boundary at the top, by group,
# on a placed stage with its tree (STAGE, default 3_cts): setup at SS, hold at FF

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl
source $flow_dir/clock_procs.tcl
source $::env(SETTINGS_TCL)
source $::env(STAGE_SETTINGS_TCL)

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_cts"}]
read_db $out/$stage.odb
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
  read_spef $out/final.spef
} elseif {[info exists ::env(WIRES)] && $::env(WIRES) eq "global"} {
  set_global_routing_layer_adjustment $routing_signal_layers $route_global_adjustment
  global_route -allow_congestion
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set blocks {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && ![string match fakeregfile_* [[$inst getMaster] getName]]} {
    lappend blocks [string map {\\ {}} [$inst getName]]
  }
}
if {![llength $blocks]} { error "boundary: no partition instance in $stage" }

proc block_pins {blocks patterns} {
  set pins {}
  foreach block $blocks {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $block/$pattern] { lappend pins $pin }
    }
  }
  if {![llength $pins]} { error "boundary: no pin matches $patterns" }
  return $pins
}

proc worst_slack {kind corner args} {
  set paths [find_timing_paths -path_delay $kind -scene $corner -group_path_count 1 {*}$args]
  if {![llength $paths]} { error "boundary: no $kind path at $corner for $args" }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [list $slack $start $end]
}

set inputs [get_pins -quiet -filter "direction == input" [block_pins $blocks {*}]]
set outputs [get_pins -quiet -filter "direction == output" [block_pins $blocks {*}]]
set groups [list \
  requests max ss [list -through [block_pins $blocks {inj_req[*]}]] \
  flits max ss [list -through [block_pins $blocks {inj_flit_*}]] \
  grants max ss [list -through [block_pins $blocks {inj_grant_*}]] \
  inputs_setup max ss [list -to $inputs] \
  outputs_setup max ss [list -through $outputs] \
  inputs_hold min ff [list -to $inputs] \
  outputs_hold min ff [list -through $outputs]]

puts "boundary: $level $stage"
foreach {name kind corner options} $groups {
  lassign [worst_slack $kind $corner {*}$options] slack start end
  puts [format "boundary %-14s %-3s %-3s %+7.1f ps  %s -> %s" $name $kind $corner $slack $start $end]
}
foreach corner {ss ff} {
  set top [mean_latency clk $corner]
  puts [format "boundary clock %s top registers mean %.1f ps" $corner $top]
  foreach block $blocks {
    set inst [[block] findInst $block]
    lassign [arrival_ps [get_pins $block/clk] clk $corner] early late
    set pin [expr {($early + $late) / 2}]
    set midpoint [expr {$pin + ([view_latency_ps [[$inst getMaster] getName] $corner min] \
      + [view_latency_ps [[$inst getMaster] getName] $corner max]) / 2}]
    set registers [expr {$pin + [view_register_latency_ps $corner]}]
    puts [format "boundary clock %s %s pin %.1f, view midpoint %+.1f, registers %+.1f ps from the top's" \
      $corner $block $pin [expr {$midpoint - $top}] [expr {$registers - $top}]]
  }
}
