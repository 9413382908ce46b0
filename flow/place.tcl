# Placement stage: global placement, scan stitch, repair, detailed placement

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl
source $::env(SETTINGS_TCL)

read_db $out/1_floorplan.odb
read_timing_setup
set_routing_layers -signal $routing_signal_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Global placement
# scan_en is held from the placer's own buffering, so that the stitch can
# build its tree from the final register places.
set_dont_touch [get_nets $scan_enable_port]
global_placement -timing_driven -routability_driven -density $place_density
write_stage 2_1_global

# Scan chains by location
source $flow_dir/scan_stitch.tcl
write_stage 2_2_scan

# A buffer at every port, as sign-off asks; at the top the core links' buffers
# fall into the strip of rows under the partitions. Repair keeps these cells
# as placed, so the step's own choice (BUFx3 SLVT) stands: BUFx2 RVT cost the
# partition 46 ps and the top 122 ps.
buffer_ports

# Slew, capacitance and fanout, then setup
estimate_parasitics -placement
repair_design
repair_test_inputs
repair_timing -setup
write_stage 2_3_repair

# Legal placement
detailed_placement
improve_placement

# Spare groups in the sites left free, after the stitch so that no chain takes them
source $flow_dir/spares.tcl
check_placement -verbose
write_stage 2_4_place

# Placed timing at the slow corner, scan flops and clock gates included
estimate_parasitics -placement
source $flow_dir/report.tcl
