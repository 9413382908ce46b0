# Detailed routing stage: routes, antennas and repair on extracted wires

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl
source $flow_dir/clock_procs.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/spare_procs.tcl
source $flow_dir/route_procs.tcl
source $::env(SETTINGS_TCL)
source $::env(STAGE_SETTINGS_TCL)

read_db $out/4_groute.odb
read_routed_timing
add_shift_mode

# The platform leaves M8 and M9 without resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# Detailed routing
detailed_route -top_routing_layer $routing_top_layer -output_drc $out/5_1_route.drc.rpt
set antennas [check_antennas -report_file $out/5_1_route.antenna.rpt]
estimate_parasitics -global_routing
set markers [count_markers $out/5_1_route.drc.rpt]
write_stage 5_1_route
report_stage 5_1_route [dict create router_drc $markers antennas $antennas]

# Markers that the route left get one more pass of their own
if {$markers > 0} {
  set markers [finish_route]
  puts "route: $markers markers after finish_route"
}

# Repair on extracted wires; each round routes again
repair_routed_timing -setup_margin $clock_setup_margin_ps -hold_margin $route_hold_margin_ps \
  -extract_args [list -ext_model_file $rules] \
  -route_args [list -top_routing_layer $routing_top_layer]

# The routed database, without fill, for the ECO stage
check_spares route
write_stage 5_route
