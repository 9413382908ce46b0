# Parasitics of a routed level as sign-off extracts them, for resolving the hand-off constraints

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl

read_def $out/final.def

# The technology LEF gives the cuts no resistance, and the flow's own SPEF
# keeps them at zero, but sign-off extracts with the kit's via resistances.
# They are taken from the platform's RC settings (kOhm a cut) into the
# database (Ohm).
set handle [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name resistance]} {
    [[ord::get_db_tech] findLayer $name] setResistance [expr {$resistance * 1000.0}]
    incr vias
  }
}
close $handle
if {!$vias} {
  error "handoff_rc: no via resistance in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
