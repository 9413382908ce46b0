# Stand-alone hand-off constraints of one level, mode and corner, resolved on the routed database

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl

set mode $::env(MODE)
set source_sdc [file normalize $::env(MODE_SDC)]
set target $::env(HANDOFF_SDC)
file delete -force $target

proc fail {message} {
  puts stderr "handoff_sdc: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

# Database and wires
# The modes are resolved as sign-off reads them, from the DEF with the
# parasitics of handoff_rc.tcl. The views are resolved as flow/views.tcl
# wrote the models, from the database with the flow's own SPEF.
if {[info exists ::env(DEF)]} {
  read_def [need_file $::env(DEF)]
} else {
  read_db [need_file $::env(ODB)]
}
read_spef [need_file $::env(SPEF)]
set ::clock_tree_built 1

# Source lines of the constraints, for their comments
set handle [open [need_file $source_sdc]]
set source_lines [split [read $handle] \n]
close $handle

# Every constraint command is recorded with its arguments as evaluated and
# the line of the constraints that called it.
set traced {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_clock_groups set_clock_gating_check set_propagated_clock set_timing_derate set_case_analysis
  unset_case_analysis set_logic_zero set_logic_one set_driving_cell set_drive set_input_transition
  set_load set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path unset_path_exceptions set_disable_timing set_max_transition set_max_capacitance
  set_max_fanout set_sense set_clock_sense set_ideal_network set_ideal_latency set_min_pulse_width
  set_max_time_borrow set_data_check group_path set_operating_conditions set_wire_load_model
}
set calls {}

# The line of the constraints that made the call, or 0 for a call from a
# procedure, such as the helper's own propagation of the clocks
proc caller_line {} {
  global source_sdc
  for {set level [expr {[info frame] - 2}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
      if {[file normalize [dict get $frame file]] eq $source_sdc} { return [dict get $frame line] }
      return 0
    }
    if {[dict get $frame type] eq "proc"} { return 0 }
  }
  return 0
}

proc record {command real args} {
  global calls
  set line [caller_line]
  if {$line > 0} {
    lappend calls [list $command $line [lmap word $args { resolve $word }]]
  }
  # The timer reads the calling frame's command as a list, so it holds no braces.
  uplevel 1 [linsert $args 0 $real]
}

foreach command $traced {
  if {[info commands ::$command] eq ""} { continue }
  rename ::$command ::handoff_real_$command
  interp alias {} ::$command {} record $command ::handoff_real_$command
}

# Objects by name, each kind in the query that finds it again
proc object_kind {word} {
  if {[regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $word -> kind]} { return $kind }
  return ""
}

proc object_name {kind object} {
  switch $kind {
    Clock { return [get_name $object] }
    LibertyCell { return "[get_name [$object liberty_library]]/[get_name $object]" }
    default { return [get_full_name $object] }
  }
}

set queries {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets LibertyCell get_lib_cells}

# A word of objects of one kind becomes {query names}; any other word stays text
proc resolve {word} {
  global queries
  if {[catch {llength $word} count] || $count == 0} { return [list text $word] }
  set kinds [lsort -unique [lmap item $word { object_kind $item }]]
  set kind [lindex $kinds 0]
  if {[llength $kinds] != 1 || $kind eq ""} { return [list text $word] }
  if {![dict exists $queries $kind]} {
    fail "no query for objects of kind $kind"
  }
  return [list [dict get $queries $kind] [lsort -dictionary -unique [lmap item $word { object_name $kind $item }]]]
}

# Constraints as the flow reads them
if {[catch {uplevel #0 [list source $source_sdc]} message]} {
  fail "$source_sdc: $message"
}
foreach command $traced {
  if {[info commands ::handoff_real_$command] eq ""} { continue }
  rename ::$command {}
  rename ::handoff_real_$command ::$command
}
if {![llength $calls]} {
  fail "no constraint read from $source_sdc"
}

# Writer
proc brace {text} {
  if {[regexp {^[-A-Za-z0-9_.+]+$} $text]} { return $text }
  return "{$text}"
}

# Bits of each port bus, so that a whole bus is written as one pattern
set bus_bits {}
foreach port [get_ports *] {
  if {[regexp {^(.+)\[(\d+)\]$} [get_full_name $port] -> bus bit]} {
    dict lappend bus_bits $bus $bit
  }
}

proc compact_ports {names} {
  global bus_bits
  set scalars {}
  set found {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend found $bus $bit
    } else {
      lappend scalars $name
    }
  }
  set result $scalars
  dict for {bus bits} $found {
    if {[lsort -integer -unique $bits] eq [lsort -integer -unique [dict get $bus_bits $bus]]} {
      lappend result "$bus\[*\]"
    } else {
      foreach bit $bits { lappend result "$bus\[$bit\]" }
    }
  }
  return [lsort -dictionary $result]
}

proc render {word} {
  lassign $word kind value
  if {$kind eq "text"} { return [brace $value] }
  if {$kind eq "get_ports"} { set value [compact_ports $value] }
  set lines {}
  set line ""
  foreach name $value {
    if {[regexp {[\s{}\\]} $name]} {
      fail "the name $name cannot be written in braces"
    }
    if {$line ne "" && [string length $line] + [string length $name] > 90} {
      lappend lines $line
      set line ""
    }
    append line [expr {$line eq "" ? "" : " "}] $name
  }
  lappend lines $line
  return "\[$kind {[join $lines " \\\n        "]}\]"
}

# One command, each object with its option starting a line of its own where it runs long
proc command_text {command words} {
  set rendered [lmap word $words { render $word }]
  set text [join [concat $command $rendered] " "]
  if {[string length $text] <= 100 && [string first \n $text] < 0} { return $text }
  set segments [list [list $command]]
  foreach word $words text $rendered {
    if {[lindex $word 0] eq "text"} {
      lset segments end [concat [lindex $segments end] [list $text]]
      continue
    }
    set current [lindex $segments end]
    set option {}
    if {[llength $current] > 1 && [string index [lindex $current end] 0] eq "-"} {
      set option [list [lindex $current end]]
      lset segments end [lrange $current 0 end-1]
    }
    lappend segments [concat $option [list $text]]
  }
  return [join [lmap segment $segments { join $segment " " }] " \\\n    "]
}

# Comment lines of the constraints between two source lines, paragraphs kept
proc comments_between {first last} {
  global source_lines
  # The synthesized copy's own first line describes the copy.
  if {$first == 0 && [string match "*shared files in place*" [lindex $source_lines 0]]} { set first 1 }
  set text {}
  set pending 0
  for {set index $first} {$index < $last - 1} {incr index} {
    set line [string trim [lindex $source_lines $index]]
    if {$line eq ""} {
      set pending 1
    } elseif {[string index $line 0] eq "#"} {
      if {$pending && [llength $text]} { lappend text "" }
      lappend text $line
      set pending 0
    }
  }
  return $text
}

# Arrival of the rising clock edge at a register's clock pin, midway between early and late, in ps
proc arrival_ps {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

set writer [open $target.part w]
puts $writer "# $level, mode $mode, corner [string toupper $corners]: hand-off constraints written by"
puts $writer "# flow/handoff_sdc.tcl from [file tail $source_sdc] on the routed database. Times are in ps"
puts $writer "# and loads in fF, the units of the ASAP7 libraries. Each port delay counts from the"
puts $writer "# clock arrival at one register, the one nearest its clock's mean register arrival"
puts $writer "# on the routed tree at this corner, so the file holds for this corner only."

set references {}
foreach call $calls {
  set words [lindex $call 2]
  set at [lsearch -exact [lmap word $words { lindex $word 1 }] -reference_pin]
  if {$at >= 0} {
    set clock [lindex $words [lsearch -exact [lmap word $words { lindex $word 1 }] -clock]+1 1]
    dict set references $clock [lindex $words $at+1 1 0]
  }
}
if {[dict size $references]} {
  puts $writer "#"
  puts $writer "#   clock  mean (ps)  reference (ps)  reference register"
  dict for {clock pin} $references {
    puts $writer [format "#   %-5s  %9.1f  %14.1f  %s" $clock [mean_clock_arrival $clock] \
      [arrival_ps [get_pins $pin]] $pin]
  }
}

set last 0
foreach call $calls {
  lassign $call command line words
  if {$line > $last} {
    set text [comments_between $last $line]
    if {[llength $text]} {
      puts $writer ""
      puts $writer [join $text \n]
    }
    set last $line
  }
  puts $writer [command_text $command $words]
}

# The routed tree is timed with propagated clocks.
set propagated [lsort [lmap clock [all_clocks] { expr {[$clock is_propagated] ? [get_name $clock] : [continue]} }]]
if {[llength $propagated]} {
  puts $writer ""
  puts $writer "# propagated clocks on the routed tree"
  puts $writer "set_propagated_clock [render [list get_clocks $propagated]]"
}
close $writer
file rename -force $target.part $target
puts "handoff_sdc: $target from [llength $calls] constraints, references [dict values $references]"
