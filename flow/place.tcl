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

# Setup repair can move a critical load from a port's buffer onto the port
# net itself (cl_valid to the link clock gate's enable in the partition), so
# such loads get a buffer of their own again, as sign-off asks of every port.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_sources} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} { continue }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { continue }
    lappend loads [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
  if {[llength $loads]} {
    insert_buffer -load_pins $loads -buffer_cell BUFx3_ASAP7_75t_SL
    puts "place: [llength $loads] loads of port [$bterm getName] given a buffer of their own"
  }
}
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
