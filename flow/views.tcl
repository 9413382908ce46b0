# Views of a routed level at one corner: abstract LEF (slow corner) and, for a
# partition, its timing model

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl
source $::env(SETTINGS_TCL)

read_db $out/final.odb

# The M6 stripes are the top's to route in, so they leave the abstract.
if {[info exists routing_stripe_layer] && $corners eq "ss"} {
  foreach obstruction [[block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $routing_stripe_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}
if {$corners eq "ss"} {
  # The grown abstract stays out of the level's folder, whose LEFs the GDS
  # merge reads along with the DEF.
  file mkdir $out/abstract
  write_abstract_lef $out/abstract/${level}_grown.lef
  exec python3 $flow_dir/abstract_pins.py $out/abstract/${level}_grown.lef $out/$level.lef \
    --def $out/final.def --gds $out/final.gds >@ stdout
}
# Timing model from the extracted wires, for a level that has view
# constraints. They leave out the port drivers, which the model would
# otherwise count into every arc.
if {$::env(VIEW_SDC) ne ""} {
  read_spef $out/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${level}_$corners -cell_name $level $out/${level}_$corners.lib
}
