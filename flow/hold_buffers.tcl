# Hold buffers of a routed level by the path that they pad

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl
source $flow_dir/clock_procs.tcl
source $flow_dir/route_procs.tcl
source $::env(SETTINGS_TCL)
source $::env(STAGE_SETTINGS_TCL)

read_db $out/final.odb
read_routed_timing
add_shift_mode
read_spef $out/final.spef

proc is_hold_buffer {inst} {
  return [regexp {^(hold[0-9]+|eco_hold[0-9]*)$} [$inst getName]]
}

proc is_partition {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[[$inst getMaster] isBlock] && ![string match fakeregfile_* $master]}]
}

# A chain starts at a hold buffer whose input no hold buffer drives
proc chain_head {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [is_hold_buffer [$other getInst]]} { return 0 }
    }
    return 1
  }
  return 1
}

# Each chain is classed by the worst hold path through its first buffer over
# every scene, both modes included; every buffer below it counts with it
set scenes {}
foreach corner $corners {
  lappend scenes $corner shift_$corner
}
set counts [dict create]
set total 0
set heads {}
foreach inst [[block] getInsts] {
  if {![is_hold_buffer $inst]} { continue }
  incr total
  if {[chain_head $inst]} { lappend heads $inst }
}

foreach head $heads {
  set pin [get_pins "[string map {\\ {}} [$head getName]]/Y"]
  set paths [find_timing_paths -path_delay min -through $pin -scenes $scenes -group_path_count 1]
  if {![llength $paths]} { error "hold buffers: no hold path through [$head getName]" }
  set path [lindex $paths 0]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_inst [expr {[get_property $start is_port] ? "" : [[block] findInst [get_full_name [get_cells -of_objects $start]]]}]
  set end_inst [expr {[get_property $end is_port] ? "" : [[block] findInst [get_full_name [get_cells -of_objects $end]]]}]
  if {$end_inst ne "" && [get_property $end lib_pin_name] eq "SI"} {
    set kind "scan links"
  } elseif {$end_inst ne "" && [is_partition $end_inst]} {
    set kind [expr {$start_inst eq "" ? "input ports to partitions" : "top to partition inputs"}]
  } elseif {$start_inst ne "" && [is_partition $start_inst]} {
    set kind [expr {$end_inst eq "" ? "partitions to output ports" : "partition outputs to top"}]
  } elseif {$start_inst eq "" || $end_inst eq ""} {
    set kind "other ports"
  } elseif {[string match fakeregfile_* [[$end_inst getMaster] getName]]} {
    set kind "into SRAMs"
  } else {
    set kind "between registers"
  }

  # Buffers down the chain, which can fork
  set length 0
  set stack [list $head]
  while {[llength $stack]} {
    set next [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    incr length
    foreach iterm [$next getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal] && [is_hold_buffer [$other getInst]]} { lappend stack [$other getInst] }
      }
    }
  }
  dict incr counts $kind $length
}

puts "hold buffers: $level $total"
foreach kind [lsort [dict keys $counts]] {
  puts [format "hold buffers: %-28s %6d" $kind [dict get $counts $kind]]
}
set counted [tcl::mathop::+ {*}[dict values $counts]]
if {$counted != $total} {
  error "hold buffers: $counted counted down the chains against $total named"
}
