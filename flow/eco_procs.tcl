# Figures and repairs of an ECO on a routed database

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

# Scenes under a setup margin or the routing stage's hold margin, and the
# limits broken, from a set of figures
proc eco_misses {figures setup_margin} {
  global scenes route_hold_margin_ps
  set misses [dict create setup {} hold {} limits {}]
  foreach scene $scenes {
    if {[dict get $figures $scene setup_wns] < $setup_margin} { dict lappend misses setup $scene }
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
proc pad_hold_ends {margin buffer_cell setup_margin} {
  global scenes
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
      if {[get_property $end slack_max] < $setup_margin} {
        remove_buffers [list $buffer]
        dict set left $name 1
      } else {
        incr padded
      }
    }
  }
  return [list $padded [dict keys $left]]
}

proc worst_slack_ps {side} {
  global scenes
  set worst inf
  foreach scene $scenes {
    set worst [expr {min($worst, [slack_ps [sta::worst_slack_scene [sta::find_scene $scene] $side]])}]
  }
  return $worst
}
