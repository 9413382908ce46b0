# Picture of a routed level: cells, macros and signal wires, supply nets hidden,
# and the centres of the spare groups for flow/picture_mark.py to mark

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
foreach view [split [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}] " "] {
  if {[string match *.lef $view]} { read_lef $view }
}
read_def $::env(DEF)

set die [[ord::get_db_block] getDieArea]
set scale [expr {1.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set area [list [expr {[$die xMin] * $scale}] [expr {[$die yMin] * $scale}] [expr {[$die xMax] * $scale}] \
  [expr {[$die yMax] * $scale}]]

# Spare groups, each at the mean of its cells
set groups [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^spare_(\d+)_} [$inst getName] -> group]} { continue }
  set box [$inst getBBox]
  dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set marks [open $::env(MARKS) w]
puts $marks "die $area"
foreach group [lsort -integer [dict keys $groups]] {
  set sum_x 0.0
  set sum_y 0.0
  foreach place [dict get $groups $group] {
    set sum_x [expr {$sum_x + [lindex $place 0]}]
    set sum_y [expr {$sum_y + [lindex $place 1]}]
  }
  set count [llength [dict get $groups $group]]
  puts $marks [format "group %.3f %.3f" [expr {$sum_x / $count * $scale}] [expr {$sum_y / $count * $scale}]]
}
close $marks

set options {}
foreach net {Power Ground} {
  lappend options -display_option [list Nets/$net false]
}
foreach layer {M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -area $area -width $::env(WIDTH) {*}$options $::env(PNG)
