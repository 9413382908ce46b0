# Picture of a level after its ECO: cells and macros without wires, and the
# places of the cells that the ECO added, for flow/picture_mark.py to mark

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

set die [[ord::get_db_block] getDieArea]
set scale [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set area [list [expr {[$die xMin] * $scale}] [expr {[$die yMin] * $scale}] [expr {[$die xMax] * $scale}] \
  [expr {[$die yMax] * $scale}]]

# Added cells, by the names that the change list and the repair give them
set marks [open $::env(MARKS) w]
puts $marks "die $area"
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match eco_* [$inst getName]]} { continue }
  set box [$inst getBBox]
  puts $marks [format "cell %.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2 * $scale}] \
    [expr {([$box yMin] + [$box yMax]) / 2 * $scale}]]
}
close $marks

set options {}
foreach net {Power Ground Signal Clock} {
  lappend options -display_option [list Nets/$net false]
}
save_image -area $area -width $::env(WIDTH) {*}$options $::env(PNG)
