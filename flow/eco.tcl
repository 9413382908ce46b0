# ECO stage: change list and last repair on the routed database, fill, checks, final database

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl
source $flow_dir/clock_procs.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/spare_procs.tcl
source $flow_dir/route_procs.tcl
source $::env(SETTINGS_TCL)
source $::env(STAGE_SETTINGS_TCL)
set started [clock seconds]

read_db $out/5_route.odb
read_routed_timing
add_shift_mode

# The platform leaves M8 and M9 without resistance; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# Scenes: the corners in func, then in shift
set scenes $corners
foreach corner $corners {
  lappend scenes shift_$corner
}

# The timer sees an extraction only through a SPEF. One rules file serves
# every corner, so the SPEF is read once without -corner, which annotates
# every scene. Read once a corner, the shift scenes kept no wires and missed
# hold by 39 ps.
proc extract_for_timing {spef args} {
  global rules
  extract_parasitics -ext_model_file $rules {*}$args
  write_spef $spef
  read_spef $spef
}

# The timer gives nets that case analysis holds constant no slew, and repair
# never sees them, but sign-off holds them to the limits too: count the
# violations with the test inputs released, then hold them again.
proc released_violations {{report ""}} {
  set test_ports [get_ports -quiet {test_mode scan_en}]
  unset_case_analysis $test_ports
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 1 }
  set_case_analysis 0 $test_ports
  if {$report ne ""} {
    set handle [open $report w]
    puts -nonewline $handle $text
    close $handle
  }
  return [regexp -all {VIOLATED} $text]
}

# Slack and limit violations of every scene, and the limits with the test
# inputs released, with their reports in eco_NAME.rpt
proc eco_figures {name} {
  global out scenes
  set figures [dict create]
  set report [open $out/eco_$name.rpt w]
  foreach scene $scenes {
    set handle [sta::find_scene $scene]
    dict set figures $scene setup_wns [slack_ps [sta::worst_slack_scene $handle max]]
    dict set figures $scene setup_tns [slack_ps [sta::total_negative_slack_scene_cmd $handle max]]
    dict set figures $scene hold_wns [slack_ps [sta::worst_slack_scene $handle min]]
    dict set figures $scene hold_tns [slack_ps [sta::total_negative_slack_scene_cmd $handle min]]
    foreach limit {slew capacitance fanout} {
      with_output_to_variable text { report_check_types -max_$limit -violators -scenes $scene -digits 1 }
      dict set figures $scene $limit [regexp -all {VIOLATED} $text]
    }
  }

  dict set figures test_inputs [released_violations]
  with_output_to_variable text { report_check_types -max_fanout }
  dict set figures fanout_limit [regexp {max fanout} $text]

  puts $report "ECO figures ($name), slack in ps\n"
  puts $report [format "%-10s %9s %9s %9s %9s %6s %6s %6s" scene setup_wns setup_tns hold_wns hold_tns slew cap fanout]
  foreach scene $scenes {
    puts $report [format "%-10s %9s %9s %9s %9s %6s %6s %6s" $scene {*}[dict values [dict get $figures $scene]]]
  }
  puts $report "\nslew and capacitance violations with the test inputs released: [dict get $figures test_inputs]"
  if {![dict get $figures fanout_limit]} {
    puts $report "no fanout limit is set by the constraints or the libraries"
  }
  close $report

  foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -format full_clock_expanded -digits 1 >> $out/eco_$name.rpt
    report_checks -path_delay min -scenes $scene -format full_clock_expanded -digits 1 >> $out/eco_$name.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $out/eco_$name.rpt
  puts "eco $name: [join [lmap scene $scenes {string cat $scene " " [dict get $figures $scene]}] {; }]"
  return $figures
}

# Scenes under the routing stage's setup or hold margin, and the limits
# broken, from a set of figures. The margins are the ones that the routing
# stage repaired to, so that a functional change keeps the same room.
proc eco_misses {figures} {
  global scenes clock_setup_margin_ps route_hold_margin_ps
  set misses [dict create setup {} hold {} limits {}]
  foreach scene $scenes {
    if {[dict get $figures $scene setup_wns] < $clock_setup_margin_ps} { dict lappend misses setup $scene }
    if {[dict get $figures $scene hold_wns] < $route_hold_margin_ps} { dict lappend misses hold $scene }
  }
  foreach limit {slew capacitance fanout} {
    set where {}
    foreach scene $scenes {
      if {[dict get $figures $scene $limit] > 0} { lappend where $scene }
    }
    if {[llength $where]} { dict lappend misses limits "$limit ([join $where {, }])" }
  }
  return $misses
}

# Ends under the hold margin get one delay buffer ahead of the end a round,
# and lose it again where setup would fall under its margin. The router's
# hold repair also pads hundreds of ends that meet the margin (605 buffers
# for 2 ends in a trial on the partition), so an ECO mends its few ends one
# at a time.
proc pad_hold_ends {margin buffer_cell} {
  global scenes clock_setup_margin_ps
  set padded 0
  set left {}
  for {set round 1} {$round <= 4} {incr round} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay min -scenes $scenes -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set end [get_property $path endpoint]
      if {![dict exists $left [get_full_name $end]]} { dict set ends [get_full_name $end] $end }
    }
    if {![dict size $ends]} { break }
    dict for {name end} $ends {
      set buffer [insert_buffer -load_pins $end -buffer_cell $buffer_cell -buffer_name eco_hold -net_name eco_hold_net]
      if {[get_property $end slack_max] < $clock_setup_margin_ps} {
        remove_buffers [list $buffer]
        dict set left $name 1
      } else {
        incr padded
      }
    }
  }
  return [list $padded [dict keys $left]]
}

# The routing stage's hold repairs pad on estimated wires, and on the
# extracted ones some ends keep several buffers' worth of hold slack that their
# setup pays for: on the top, four hold buffers ahead of a ledger register
# took 100 ps from an input's setup path with 40 ps of hold left. For each end
# under the setup slack given, the hold buffer that drives it alone is taken
# out, one at a time, as long as the end keeps the given hold slack at every
# scene; the last one taken out against that is put back.
proc unpad_hold_ends {setup_below hold_keep} {
  global scenes
  set removed {}
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes $scenes -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $setup_below] {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  foreach name $ends {
    set end [get_pins $name]
    while {true} {
      set net [get_nets -quiet -of_objects $end]
      if {![llength $net]} { break }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $driver] != 1 || [llength $loads] != 1} { break }
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {![string match hold* $cell_name] || ![[lindex [get_lib_cells $master] 0] is_buffer]} { break }
      if {[get_property $end slack_min] < $hold_keep} { break }
      set count [llength [[block] getInsts]]
      remove_buffers [list $cell_name]
      if {[llength [[block] getInsts]] != $count - 1} {
        error "eco: removing $cell_name changed [expr {$count - [llength [[block] getInsts]]}] cells"
      }
      if {[get_property $end slack_min] < $hold_keep} {
        insert_buffer -load_pins $end -buffer_cell $master -buffer_name eco_hold -net_name eco_hold_net
        break
      }
      lappend removed $cell_name
    }
  }
  return $removed
}

proc worst_slack_ps {side} {
  global scenes
  set worst inf
  foreach scene $scenes {
    set worst [expr {min($worst, [slack_ps [sta::worst_slack_scene [sta::find_scene $scene] $side]])}]
  }
  return $worst
}

# Figures of the routed database
extract_for_timing $out/eco_before.spef
set before [eco_figures before]
set misses [eco_misses $before]

# Legalizes the new and resized cells with every other cell locked, routes
# again every net whose pins changed, moved or lost their wires against the
# snapshot, and ends the incremental global route; returns the nets routed.
proc route_changes {routed_cells routed_nets changed_cells unwired} {
  global out routing_top_layer
  # Only new and resized cells may move: the others are locked around the placer.
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net whose pins changed or moved are routed anew
  set touched [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $changed_cells $name]
        || [lrange [dict get $routed_cells $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
      }
    }
  }
  foreach net [[block] getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name $unwired {
    dict set touched $name 1
  }
  foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {[$net isSpecial]} {
      dict unset touched $name
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set rerouted [dict size $touched]
  global_route -end_incremental

  # An ECO route can stop on a pin without access (DRT-1231) on a net that the
  # ECO did not touch. The fallback routes every signal net again on its guides.
  if {[catch {detailed_route -top_routing_layer $routing_top_layer -output_drc $out/eco.drc.rpt} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "eco: $message; every signal net is routed again"
    set rerouted 0
    foreach net [[block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
      }
    }
    detailed_route -top_routing_layer $routing_top_layer -output_drc $out/eco.drc.rpt
  }
  return $rerouted
}

# Cells and pins as routed, so that the edits can be found afterwards
set routed_cells [dict create]
foreach inst [[block] getInsts] {
  dict set routed_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set routed_nets [dict create]
set wired_nets {}
foreach net [[block] getNets] {
  dict set routed_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired_nets [$net getName]
  }
}

global_route -start_incremental

# Partition clock pins against the top's registers, on extracted wires
if {[info exists clock_balance_blocks] && $clock_balance_blocks} {
  if {[llength [trim_blocks clk $clock_trim_buffers $clock_trim_tolerance_ps]]} {
    set misses [eco_misses [eco_figures trimmed]]
  }
}

# Change list
source $out/eco_changes.tcl

# A cell that the list adds without a place starts at the mean of the cells and ports that it connects to.
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] ne "NONE"} { continue }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} { continue }
      set box [[$other getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    set core [[block] getCoreArea]
    set xs [list [expr {([$core xMin] + [$core xMax]) / 2}]]
    set ys [list [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $inst setPlacementStatus PLACED
}

# The timer estimates the nets that the list changed
if {$eco_list_count > 0} {
  set listed [eco_figures listed]
  set misses [eco_misses $listed]
}

# Repair what is left: limits first, then setup by sizing alone before any
# buffer, then hold
set repairs {}
if {[llength [dict get $misses limits]]} {
  repair_design
  lappend repairs "limits, [join [dict get $misses limits] { and }]: repair_design"
}
set released [released_violations]
if {$released > 0} {
  repair_test_inputs
  lappend repairs "limits with the test inputs released ($released): repair_design, then [released_violations] left"
}
if {[llength [dict get $misses setup]]} {
  repair_timing -setup -setup_margin $clock_setup_margin_ps -skip_buffering -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal
  set worst [worst_slack_ps max]
  lappend repairs "setup ([join [dict get $misses setup] {, }]): sizing, worst setup slack then $worst ps"
  if {$worst < $clock_setup_margin_ps} {
    repair_timing -setup -setup_margin $clock_setup_margin_ps -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    lappend repairs "setup: sizing and buffering, worst setup slack then [worst_slack_ps max] ps"
  }
}
if {[llength [dict get $misses hold]]} {
  lassign [pad_hold_ends $route_hold_margin_ps BUFx2_ASAP7_75t_R] padded left
  lappend repairs "hold ([join [dict get $misses hold] {, }]): $padded delay buffers, worst hold slack then\
    [worst_slack_ps min] ps"
  if {[llength $left]} {
    lappend repairs "hold: no buffer ahead of [join $left {, }], whose setup would fall under the margin"
  }
}

if {[info exists route_unpad_setup_ps]} {
  set unpadded [unpad_hold_ends $route_unpad_setup_ps $route_unpad_hold_keep_ps]
  if {[llength $unpadded]} {
    lappend repairs "setup: [llength $unpadded] hold buffers taken out ahead of ends under $route_unpad_setup_ps ps\
      of setup that kept at least $route_unpad_hold_keep_ps ps of hold ([join $unpadded {, }]), worst setup slack\
      then [worst_slack_ps max] ps, worst hold slack [worst_slack_ps min] ps"
  }
}

# What the list and the repair changed
set resized {}
set added {}
set changed_cells [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $routed_cells $name]} {
    lappend added $inst
    dict set changed_cells $name 1
  } elseif {[lindex [dict get $routed_cells $name] 0] ne $master} {
    lappend resized [list $name [lindex [dict get $routed_cells $name] 0] $master]
    dict set changed_cells $name 1
  }
}
set removed [expr {[dict size $routed_cells] + [llength $added] - [llength [[block] getInsts]]}]

# A repair step that is taken back restores its cells but not the wires of
# the nets it tried, so those are routed again too.
set unwired {}
foreach name $wired_nets {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    lappend unwired $name
  }
}
if {[llength $unwired]} {
  puts "eco: [llength $unwired] nets lost their wires in the repair and are routed again: [join [lrange $unwired 0 9] {, }]"
}

set rerouted 0
if {[dict size $changed_cells] || $removed || $eco_list_count > 0 || [llength $unwired]} {
  set rerouted [route_changes $routed_cells $routed_nets $changed_cells $unwired]
} else {
  global_route -end_incremental
}

# The new wires move the partitions' clock arrival by a few ps against the
# trim, which was sized on the wires before them. Each pass extracts again and
# stops once every partition lies within the settle limit of its point at both
# corners; otherwise the chains are sized again and their nets routed again.
# The first pass may size every buffer of a chain, the later ones keep the
# buffer on the shared clock net, whose new route moved the other partitions.
# Errors are taken from the aim (see balance_aim_ps), and the limit keeps 1 ps
# of the tolerance in hand.
if {[info exists clock_balance_blocks] && $clock_balance_blocks} {
  set settle_limit [expr {$clock_balance_tolerance_ps - 1.0}]
  for {set pass 1} {$pass <= 6} {incr pass} {
    extract_for_timing $out/eco_settle.spef
    set settle_targets [dict create]
    foreach corner {ss ff} {
      dict set settle_targets $corner [expr {[mean_latency clk $corner] + [balance_aim_ps $corner]}]
    }
    set settle_error 0
    foreach inst [[block] getInsts] {
      if {![[$inst getMaster] isBlock] || [string match fakeregfile_* [[$inst getMaster] getName]]} { continue }
      set settle_error [expr {max($settle_error, [block_balance_error $inst clk $settle_targets])}]
    }
    puts [format "eco: clock settle pass %d, worst partition %.1f ps from its point, limit %.1f" $pass $settle_error $settle_limit]
    if {$settle_error <= $settle_limit} {
      break
    }
    set settle_cells [dict create]
    foreach inst [[block] getInsts] {
      dict set settle_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set settle_nets [dict create]
    set settle_wired {}
    foreach net [[block] getNets] {
      dict set settle_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend settle_wired [$net getName]
      }
    }
    global_route -start_incremental
    trim_blocks clk $clock_trim_buffers $clock_trim_tolerance_ps [expr {$pass > 1}]
    # A chain that is sized back to what it was leaves the same cells but
    # takes the wires of its nets, which are routed again all the same.
    set settle_unwired {}
    foreach name $settle_wired {
      set net [[block] findNet $name]
      if {$net ne "NULL" && [$net getWire] eq "NULL"} {
        lappend settle_unwired $name
      }
    }
    set settle_changed [dict create]
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      if {![dict exists $settle_cells $name] || [lindex [dict get $settle_cells $name] 0] ne [[$inst getMaster] getName]} {
        dict set settle_changed $name 1
      }
    }
    set settle_nets_changed 0
    foreach net [[block] getNets] {
      set name [$net getName]
      if {![dict exists $settle_nets $name]
          || [dict get $settle_nets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
        incr settle_nets_changed
      }
    }
    if {![dict size $settle_changed] && !$settle_nets_changed && [dict size $settle_cells] == [llength [[block] getInsts]]} {
      if {[llength $settle_unwired]} {
        incr rerouted [route_changes $settle_cells $settle_nets $settle_changed $settle_unwired]
      } else {
        global_route -end_incremental
      }
      puts "eco: no size brings the partitions closer to their points"
      break
    }
    set settle_routed [route_changes $settle_cells $settle_nets $settle_changed $settle_unwired]
    incr rerouted $settle_routed
    lappend repairs [format "clock: chains sized again on the routed wires in pass %d (worst partition %.1f ps from\
      its point), %d cells changed and %d nets routed again" $pass $settle_error [dict size $settle_changed] $settle_routed]
  }
}

# Fill every row gap; the taps stay
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $out/final.antenna.rpt]
detailed_route -check_only -output_drc $out/final.drc.rpt
set markers [count_markers $out/final.drc.rpt]
set wiring_faults [check_wiring]

# The database and the DEF go out before extraction, which drops the router's patches.
check_spares eco
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# A level that may keep markers (see its settings) is extracted despite the
# shorts among them, so that its later steps can run; its markers stay in the
# run table and in final.drc.rpt.
if {$markers > $route_max_router_markers} {
  error "eco: $markers router markers, more than the $route_max_router_markers allowed, see final.drc.rpt"
}
extract_for_timing $out/final.spef {*}[expr {$markers > 0 ? "-allow_connection_faults" : ""}]

set test_input_faults [released_violations $out/final.test_inputs.electrical.rpt]
puts "eco: $test_input_faults slew or capacitance violations with the test inputs released"
set buffers 0
foreach inst $added {
  if {[[lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} { incr buffers }
}
report_stage final [dict create router_drc $markers antennas $antennas test_input_faults $test_input_faults \
  wiring_faults $wiring_faults clock_latency_ss_ps [format %.1f [mean_latency clk ss]] \
  clock_latency_ff_ps [format %.1f [mean_latency clk ff]] eco_resized [llength $resized] eco_added [llength $added] \
  eco_buffers $buffers eco_rerouted_nets $rerouted]
set after [eco_figures after]

# The record
set record [open $out/eco.rpt w]
puts $record "ECO stage of $level on 5_route.odb, [expr {[clock seconds] - $started}] s\n"
puts $record "Change list $eco_list_source: $eco_list_count [expr {$eco_list_count == 1 ? "change" : "changes"}]"
foreach note $eco_list_notes {
  puts $record "  $note"
}
if {![llength $repairs] && $eco_list_count == 0} {
  puts $record "Nothing was left to repair. At every scene setup slack is at least $clock_setup_margin_ps ps and hold slack"
  puts $record "at least $route_hold_margin_ps ps (the routing stage's margins), and no slew, capacitance or fanout limit"
  puts $record "is broken, also with the test inputs released. No cell was changed and no wire was routed"
  puts $record "again. The stage only filled the rows and checked the database."
} elseif {![llength $repairs]} {
  puts $record "Nothing was left to repair after the change list."
}
foreach repair $repairs {
  puts $record "Repaired $repair"
}
set stages [list before $before]
if {$eco_list_count > 0} {
  lappend stages listed $listed
}
lappend stages after $after
puts $record "\nFigures in ps: before (5_route.odb, extracted), [expr {$eco_list_count > 0 ?
  "listed (after the change list, its nets estimated), " : ""}]after (final.odb with final.spef)."
puts $record "TNS is the sum of negative slack.\n"
puts $record [format "%-10s %-6s %9s %9s %9s %9s %6s %6s %6s" scene when setup_wns setup_tns hold_wns hold_tns slew cap fanout]
foreach scene $scenes {
  foreach {when figures} $stages {
    puts $record [format "%-10s %-6s %9s %9s %9s %9s %6s %6s %6s" $scene $when {*}[dict values [dict get $figures $scene]]]
  }
}
puts $record "\nSlew and capacitance violations with the test inputs released:\
  [join [lmap {when figures} $stages {string cat [dict get $figures test_inputs] " " $when}] {, }]"
if {![dict get $after fanout_limit]} {
  puts $record "No fanout limit is set by the constraints or the libraries, so fanout counts no violation."
}
puts $record "\nCells resized: [llength $resized]"
foreach entry $resized {
  puts $record "  [lindex $entry 0]: [lindex $entry 1] -> [lindex $entry 2]"
}
puts $record "Cells added: [llength $added], of which buffers $buffers"
foreach inst $added {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $record "  [$inst getName] ([[$inst getMaster] getName]): [join $pins {, }]"
}
if {$removed} {
  puts $record "Cells removed: $removed"
}
puts $record "Nets routed again: $rerouted"
puts $record "Router markers $markers, antenna violations $antennas, wiring faults $wiring_faults"
close $record
puts "eco: [exec cat $out/eco.rpt]"
