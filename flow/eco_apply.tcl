# Functional ECO on a released routed database: change list, repair, incremental route, fill, final database

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl
source $flow_dir/clock_procs.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/route_procs.tcl
source $::env(SETTINGS_TCL)
source $::env(STAGE_SETTINGS_TCL)
set started [clock seconds]
set start_db $::env(ECO_START)

read_db $start_db
read_routed_timing
add_shift_mode

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# The top routes over a partition wherever the released abstract left M6
# free. A partition's ECO keeps its new wires out of the top's shapes there,
# which the change list's keep-out boxes give; they leave with the route.
set eco_top_layer $routing_top_layer
set keep_out_obstructions {}
proc add_keep_out {} {
  global keep_out_obstructions
  if {![info exists ::env(ECO_KEEP_OUT)]} { return 0 }
  source $::env(ECO_KEEP_OUT)
  set layer [[ord::get_db_tech] findLayer $eco_keep_out_layer]
  set die [[block] getDieArea]
  foreach box $eco_keep_out {
    lassign [lmap value $box {dbu $value}] x0 y0 x1 y1
    if {$x1 <= [$die xMin] || $x0 >= [$die xMax] || $y1 <= [$die yMin] || $y0 >= [$die yMax]} { continue }
    lappend keep_out_obstructions [odb::dbObstruction_create [block] $layer \
      [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] [expr {min($x1, [$die xMax])}] \
      [expr {min($y1, [$die yMax])}]]
  }
  return [llength $keep_out_obstructions]
}

set scenes $corners
foreach corner $corners {
  lappend scenes shift_$corner
}
source $flow_dir/eco_procs.tcl

set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
  FILLERxp5_ASAP7_75t_SL}
proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# Figures of the released database, with this level's views
extract_for_timing $out/eco_before.spef
set before [eco_figures before]

# A functional change must keep the released setup slack of the functional
# scenes (at least the routing stage's margin), and the hold margin.
set worst_released inf
foreach corner $corners {
  set worst_released [expr {min($worst_released, [dict get $before $corner setup_wns])}]
}
set eco_setup_margin_ps [expr {max($clock_setup_margin_ps, $worst_released)}]
set misses [eco_misses $before $clock_setup_margin_ps]

# The size of the change list decides whether fill comes out; the list
# itself checks every name it uses before its first edit.
set changes_tcl $::env(ECO_CHANGES_TCL)
set handle [open $changes_tcl]
set changes_text [read $handle]
close $handle
if {![regexp -line {^set eco_list_count (\d+)$} $changes_text -> eco_list_count]
    || ![regexp -line {^set eco_list_source \{(.*)\}$} $changes_text -> eco_list_source]} {
  error "eco: $changes_tcl has no count or source line"
}
set repair_needed [expr {[llength [dict get $misses setup]] || [llength [dict get $misses hold]]
  || [llength [dict get $misses limits]] || [released_violations] > 0}]

set routed_cells [dict create]
set routed_nets [dict create]
set repairs {}
set resized {}
set added {}
set removed {}
set rerouted {}
set fillers_removed 0
set edited [expr {$eco_list_count > 0 || $repair_needed}]

# Cells with their masters and places, fill left out, and nets with their pins
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[block] getInsts] {
    if {[is_filler $inst]} { continue }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc net_snapshot {} {
  set nets [dict create]
  foreach net [[block] getNets] {
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return $nets
}

# Setup repair by sizing the cells that the released database lacks, every
# released cell held
proc size_new_cells {released margin} {
  set new_cells {}
  foreach inst [[block] getInsts] {
    if {![dict exists $released [$inst getName]] && ![is_filler $inst]} {
      lappend new_cells [get_cells [$inst getName]]
    }
  }
  set_dont_touch [get_cells *]
  unset_dont_touch $new_cells
  repair_timing -setup -setup_margin $margin -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  unset_dont_touch [get_cells *]
  return [llength $new_cells]
}

# Only new and resized cells may move: the others are locked around the placer.
proc legalize_changed {cells} {
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Legalizes what changed since a snapshot, with the other cells locked, and
# routes every net whose pins changed or moved since then anew; gives the nets
proc route_changes {cells nets} {
  global out eco_top_layer repairs
  legalize_changed $cells
  set touched [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[is_filler $inst]} { continue }
    if {![dict exists $cells $name]
        || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
      }
    }
  }
  foreach net [[block] getNets] {
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $nets $name] || [dict get $nets $name] ne $pins} {
      dict set touched $name 1
    }
  }
  set rerouted {}
  foreach name [lsort [dict keys $touched]] {
    set net [[block] findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  global_route -end_incremental

  # An ECO route can stop on a pin without access (DRT-1231) on a net that the
  # ECO did not touch; the record then says that every signal net was routed again.
  if {[catch {detailed_route -top_routing_layer $eco_top_layer -output_drc $out/eco_apply.drc.rpt} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    puts "eco: $message; every signal net is routed again"
    set rerouted {}
    foreach net [[block] getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        lappend rerouted [$net getName]
      }
    }
    detailed_route -top_routing_layer $eco_top_layer -output_drc $out/eco_apply.drc.rpt
    lappend repairs "routing: DRT-1231 on the incremental route, so every signal net was routed again"
  }
  return $rerouted
}

if {$edited} {
  # Cells and pins as released; fill is taken out and put back at the end
  foreach inst [[block] getInsts] {
    if {[is_filler $inst]} { incr fillers_removed }
  }
  set routed_cells [cell_snapshot]
  set routed_nets [net_snapshot]
  remove_fillers

  global_route -start_incremental
  source $changes_tcl

  # A new cell starts at the mean of the placed cells and ports that it connects to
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

  legalize_changed $routed_cells

  # The new nets have no extraction yet: they get placement estimates, and
  # every other net keeps its released extraction.
  if {$eco_list_count > 0} {
    estimate_parasitics -placement
    read_spef $out/eco_before.spef
    set listed [eco_figures listed]
    set misses [eco_misses $listed $eco_setup_margin_ps]
  }

  # Limits first, then setup by sizing the new cells alone, then hold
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
    set new_count [size_new_cells $routed_cells $eco_setup_margin_ps]
    lappend repairs "setup ([join [dict get $misses setup] {, }]) under the released $eco_setup_margin_ps ps: sizing of the\
      $new_count new cells alone, worst setup slack then [worst_slack_ps max] ps (placement estimates)"
  }
  if {[llength [dict get $misses hold]]} {
    lassign [pad_hold_ends $route_hold_margin_ps BUFx2_ASAP7_75t_R $clock_setup_margin_ps] padded left
    lappend repairs "hold ([join [dict get $misses hold] {, }]): $padded delay buffers, worst hold slack then\
      [worst_slack_ps min] ps"
    if {[llength $left]} {
      lappend repairs "hold: no buffer ahead of [join $left {, }], whose setup would fall under the margin"
    }
  }

  set keep_out_count [add_keep_out]
  set rerouted [route_changes $routed_cells $routed_nets]

  # The extracted route can read slower than the estimates. New cells on a
  # path under the released slack are sized once more, on the extraction,
  # and their nets routed again.
  extract_for_timing $out/eco_routed.spef
  set routed [eco_figures routed]
  set routed_misses [eco_misses $routed $eco_setup_margin_ps]
  if {[llength [dict get $routed_misses setup]]} {
    set sized_cells [cell_snapshot]
    set sized_nets [net_snapshot]
    global_route -start_incremental
    size_new_cells $routed_cells $eco_setup_margin_ps
    lappend repairs "setup ([join [dict get $routed_misses setup] {, }]) under $eco_setup_margin_ps ps after the route:\
      sizing of the new cells on the extraction, worst setup slack then [worst_slack_ps max] ps"
    foreach name [route_changes $sized_cells $sized_nets] {
      if {$name ni $rerouted} { lappend rerouted $name }
    }
  }

  # What the list and the repair changed
  set kept [dict create]
  foreach inst [[block] getInsts] {
    if {[is_filler $inst]} { continue }
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set kept $name 1
    if {![dict exists $routed_cells $name]} {
      lappend added $inst
    } elseif {[lindex [dict get $routed_cells $name] 0] ne $master} {
      lappend resized [list $name [lindex [dict get $routed_cells $name] 0] $master]
    }
  }
  dict for {name data} $routed_cells {
    if {![dict exists $kept $name]} { lappend removed [list $name [lindex $data 0]] }
  }

  filler_placement $filler_masters
  global_connect
  foreach obstruction $keep_out_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

check_placement -verbose
set antennas [check_antennas -report_file $out/final.antenna.rpt]
detailed_route -check_only -output_drc $out/final.drc.rpt
set markers [count_markers $out/final.drc.rpt]
set wiring_faults [check_wiring]

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

if {$markers > $route_max_router_markers} {
  error "eco: $markers router markers, more than the $route_max_router_markers allowed, see final.drc.rpt"
}
extract_for_timing $out/final.spef {*}[expr {$markers > 0 ? "-allow_connection_faults" : ""}]

set test_input_faults [released_violations $out/final.test_inputs.electrical.rpt]
set buffers 0
foreach inst $added {
  if {[[lindex [get_lib_cells [[$inst getMaster] getName]] 0] is_buffer]} { incr buffers }
}
report_stage final [dict create router_drc $markers antennas $antennas test_input_faults $test_input_faults \
  wiring_faults $wiring_faults clock_latency_ss_ps [format %.1f [mean_latency clk ss]] \
  clock_latency_ff_ps [format %.1f [mean_latency clk ff]] eco_resized [llength $resized] eco_added [llength $added] \
  eco_removed [llength $removed] eco_buffers $buffers eco_rerouted_nets [llength $rerouted]]
set after [eco_figures after]

# The record
set record [open $out/eco.rpt w]
puts $record "ECO stage of $level on [file tail [file dirname $start_db]]/[file tail $start_db], [expr {[clock seconds] - $started}] s\n"
puts $record "Change list $eco_list_source: $eco_list_count [expr {$eco_list_count == 1 ? "change" : "changes"}]"
if {!$edited} {
  puts $record "Nothing was listed or left to repair: at every scene setup slack is at least $clock_setup_margin_ps ps and hold"
  puts $record "slack at least $route_hold_margin_ps ps, and no slew, capacitance or fanout limit is broken, also with the"
  puts $record "test inputs released. No cell, wire or fill was changed; the database was checked and written again."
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
if {[info exists routed]} {
  lappend stages routed $routed
}
lappend stages after $after
puts $record "\nFigures in ps: before (the released database, extracted), [expr {$eco_list_count > 0 ?
  "listed (after the change list, its nets estimated), " : ""}][expr {[info exists routed] ?
  "routed (after the first route, extracted), " : ""}]after (final.odb with final.spef)."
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
if {[info exists keep_out_count]} {
  puts $record "\nThe new wires were kept out of $keep_out_count shapes of the top's wiring over the partition"
}
puts $record "\nFill taken out and put back: $fillers_removed cells"
puts $record "Cells resized: [llength $resized]"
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
  set location [$inst getLocation]
  puts $record [format "  %s (%s) at %.3f %.3f: %s" [$inst getName] [[$inst getMaster] getName] \
    [um [lindex $location 0]] [um [lindex $location 1]] [join $pins {, }]]
}
puts $record "Cells removed: [llength $removed]"
foreach entry $removed {
  puts $record "  [lindex $entry 0] ([lindex $entry 1])"
}
puts $record "Nets routed again: [llength $rerouted]"
foreach name $rerouted {
  puts $record "  $name"
}
puts $record "Router markers $markers, antenna violations $antennas, wiring faults $wiring_faults"
close $record
puts "eco: [join [lrange [split [exec cat $out/eco.rpt] \n] 0 30] \n]"
