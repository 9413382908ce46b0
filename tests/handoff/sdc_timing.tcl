# Timing figures of one level, mode and corner under one constraints file
#
# SIDE=flow: the flow's constraints, helper and all. SIDE=handoff: a hand-off
# file alone, in a session that cannot read the helper. ODB or DEF name the
# routed database, read in the router or OpenROAD; without them the final
# netlist (NETLIST) is read in sta with the corner's libraries.

set side $::env(SIDE)
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc_path $::env(CHECK_SDC)
set figures_path $::env(FIGURES)
file delete -force $figures_path $figures_path.sdc

proc fail {message} {
  puts stderr "sdc_timing: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

# Liberty of the corner, as the flow's platform script lists it
proc corner_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]]
      if {![llength $found]} {
        fail "no $group $vt Liberty at $tag"
      }
      lappend files [lindex $found 0]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    lappend files $lib_dir/$macro.lib
  }
  foreach view [split [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}] " "] {
    if {[string match *_${corner}.lib $view]} { lappend files $view }
  }
  return $files
}

if {$side ni {flow handoff}} {
  fail "SIDE is neither flow nor handoff"
}
if {$side eq "handoff" && [file exists /opt/signoff/sdc.tcl]} {
  fail "this session can read /opt/signoff/sdc.tcl, so it cannot show that the file stands alone"
}

# The routed database in the router or OpenROAD, or the final netlist in sta
if {[info exists ::env(ODB)] || [info exists ::env(DEF)]} {
  set ::env(CORNERS) $corner
  source $::env(FLOW_DIR)/common.tcl
  source $::env(FLOW_DIR)/platform.tcl
  if {[info exists ::env(ODB)]} {
    read_db [need_file $::env(ODB)]
  } else {
    read_def [need_file $::env(DEF)]
  }
} else {
  foreach file [corner_libraries $corner] {
    read_liberty [need_file $file]
  }
  read_verilog [need_file $::env(NETLIST)]
  link_design $level
}
read_spef [need_file $::env(SPEF)]

# The flow's constraints are read as sign-off and the view writer read them,
# after the tree, with every clock propagated after them. The hand-off file
# is read alone.
if {$side eq "flow"} {
  set ::clock_tree_built 1
  if {[catch {uplevel #0 [list source [need_file $sdc_path]]} message]} {
    fail "$sdc_path: $message"
  }
  set_propagated_clock [all_clocks]
} elseif {[catch {uplevel #0 [list read_sdc [need_file $sdc_path]]} message]} {
  fail "$sdc_path: $message"
}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Worst slack of each check, and each endpoint's slack, constrained or not
set writer [open $figures_path.part w]
puts $writer "# sdc timing of $level, mode $mode, corner $corner, side $side"
puts $writer "constraints [file normalize $sdc_path]"
puts $writer [format "setup_wns_ps %.3f" [worst_slack -max]]
puts $writer [format "hold_wns_ps %.3f" [worst_slack -min]]
set counts {max_constrained 0 max_unconstrained 0 min_constrained 0 min_unconstrained 0}
set endpoints [sta::endpoints]
foreach pin $endpoints {
  foreach check {max min} {
    set slack [get_property $pin slack_$check]
    if {[string is double -strict $slack] && abs($slack) < 1e20} {
      dict incr counts ${check}_constrained
    } else {
      dict incr counts ${check}_unconstrained
    }
  }
}
puts $writer "endpoints [llength $endpoints]"
dict for {name count} $counts {
  puts $writer "$name $count"
}

# The constraints as the timer holds them, for a line-by-line comparison
write_sdc -no_timestamp -digits 6 $figures_path.sdc
puts $writer "end"
close $writer
file rename -force $figures_path.part $figures_path
puts "sdc_timing: $side $level $mode $corner written to $figures_path"
