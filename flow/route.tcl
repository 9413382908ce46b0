# Detailed routing stage: routes, antennas, repair on extracted wires, fill, final database

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl
source $flow_dir/clock_procs.tcl
source $flow_dir/stage_report.tcl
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

# Fill every row gap; the taps stay
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $out/final.antenna.rpt]
detailed_route -check_only -output_drc $out/final.drc.rpt
set markers [count_markers $out/final.drc.rpt]
set wiring_faults [check_wiring]

# The database and the DEF go out before extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# A level that may keep markers (see its settings) is extracted despite the
# shorts among them, so that its later steps can run; its markers stay in the
# run table and in final.drc.rpt.
if {$markers > $route_max_router_markers} {
  error "route: $markers router markers, more than the $route_max_router_markers allowed, see final.drc.rpt"
}
extract_parasitics -ext_model_file $rules {*}[expr {$markers > 0 ? "-allow_connection_faults" : ""}]
write_spef $out/final.spef

# The timer gives nets that case analysis holds constant no slew, and repair
# never sees them, but sign-off holds them to the limits too: count the
# violations with the test inputs released, then hold them again.
set test_ports [get_ports -quiet {test_mode scan_en}]
unset_case_analysis $test_ports
report_check_types -max_slew -max_capacitance -violators > $out/final.test_inputs.electrical.rpt
set test_input_faults [regexp -all {VIOLATED} [exec cat $out/final.test_inputs.electrical.rpt]]
set_case_analysis 0 $test_ports
puts "route: $test_input_faults slew or capacitance violations with the test inputs released"
report_stage final [dict create router_drc $markers antennas $antennas test_input_faults $test_input_faults \
  wiring_faults $wiring_faults clock_latency_ss_ps [format %.1f [mean_latency clk ss]] \
  clock_latency_ff_ps [format %.1f [mean_latency clk ff]]]
