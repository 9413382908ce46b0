# Global routing stage: routes, congestion and timing on them, repair

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl
source $flow_dir/clock_procs.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/spare_procs.tcl
source $flow_dir/route_procs.tcl
source $::env(SETTINGS_TCL)
source $::env(STAGE_SETTINGS_TCL)

read_db $out/3_cts.odb
read_routed_timing
add_shift_mode
set_global_routing_layer_adjustment $routing_signal_layers $route_global_adjustment

# First routes, as the tree left the placement
global_route -allow_congestion -congestion_report_file $out/4_1_groute.congestion.rpt
estimate_parasitics -global_routing
report_stage 4_1_groute [dict create adjusted_overflow [count_adjusted_overflow $out/4_1_groute.congestion.rpt]]

# Repair on routed wires, then route again
set groute_hold_margin [expr {[info exists route_groute_hold_margin_ps] ? $route_groute_hold_margin_ps : $clock_hold_margin_ps}]
repair_timing -setup -setup_margin $clock_setup_margin_ps
repair_timing -hold -hold_margin $groute_hold_margin
repair_test_inputs
detailed_placement
check_placement -verbose

# Routed again without leave to overflow: the router stops where no track is left.
global_route -congestion_report_file $out/4_groute.congestion.rpt
estimate_parasitics -global_routing
check_spares groute
write_stage 4_groute
set routable [check_routability -report_file $out/4_groute.routability.rpt]
report_stage 4_groute [dict create overflow 0 routable $routable \
  adjusted_overflow [count_adjusted_overflow $out/4_groute.congestion.rpt]]

# Detailed routing starts only from a routable and nearly met global route
set setup_wns [slack_ps [sta::worst_slack_scene [sta::find_scene ss] max]]
if {!$routable} {
  error "groute: the design will not route clean, see 4_groute.routability.rpt"
}
if {$setup_wns < $route_groute_setup_gate_ps} {
  error "groute: setup WNS $setup_wns ps at ss is below the gate of $route_groute_setup_gate_ps ps"
}
