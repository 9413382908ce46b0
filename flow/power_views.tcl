# Typical views of a level for power and IR, with its extracted wires if
# it is routed and its placed wires estimated if not

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# The SRAMs have a typical view only
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
foreach view $::env(BLOCK_VIEWS) {
  if {[string match *.lib $view]} { read_liberty $view }
}

read_db $::env(DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
source $flow_dir/timing.tcl
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
