# Port timing of the top at one corner, from the routed block or from its timing view
#
# SIDE=block: the routed top (final.odb, SPEF) with the partition's views, in the router.
# SIDE=model: the top's Liberty view alone in a wrapper, in sta.

set side $::env(SIDE)
set corner $::env(CORNER)
set table_path $::env(PORT_TIMING)
set constraints_dir [file normalize [file join [file dirname [info script]] .. .. constraints]]
file delete -force $table_path

proc fail {message} {
  puts stderr "port_timing: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

# Clock periods as the view constraints give them
set handle [open [need_file $constraints_dir/niu_views.sdc]]
set view_sdc [read $handle]
close $handle
foreach clock {clk pclk tck} {
  if {![regexp -line "^set ${clock}_period (\[0-9.\]+)\$" $view_sdc -> period]} {
    fail "no ${clock}_period in niu_views.sdc"
  }
  set ${clock}_period $period
}

if {$side eq "block"} {
  # The session that writes the view, with the extracted wires
  source $::env(FLOW_DIR)/common.tcl
  source $::env(FLOW_DIR)/platform.tcl
  read_db [need_file $out/final.odb]
  read_spef [need_file $out/final.spef]
  set ::clock_tree_built 1
  read_sdc $constraints_dir/niu_views.sdc
} elseif {$side eq "model"} {
  set view [need_file $::env(VIEW)]
  read_liberty $view
  set cells [get_lib_cells -quiet */niu]
  if {[llength $cells] != 1} {
    fail "no cell niu in $view"
  }

  # A wrapper whose ports meet the view's pins by name, buses whole
  set buses {}
  set scalars {}
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend buses $bus $bit
      dict set directions $bus [get_property $pin direction]
    } elseif {[get_property $pin direction] in {input output}} {
      lappend scalars $name
      dict set directions $name [get_property $pin direction]
    }
  }
  set ports {}
  set declarations {}
  set connections {}
  foreach name [lsort -unique $scalars] {
    if {[dict exists $buses $name]} { continue }
    lappend ports $name
    lappend declarations "  [dict get $directions $name] $name;"
    lappend connections ".$name\($name\)"
  }
  dict for {bus bits} $buses {
    lappend ports $bus
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\]"
    lappend declarations "  [dict get $directions $bus] $range $bus;"
    lappend connections ".$bus\($bus\)"
  }
  set wrapper_path [file rootname $table_path]_wrapper.v
  set writer [open $wrapper_path w]
  puts $writer "module niu_view_check ([join $ports {, }]);"
  puts $writer [join $declarations \n]
  puts $writer "  niu u_niu ([join $connections {, }]);"
  puts $writer "endmodule"
  close $writer
  read_verilog $wrapper_path
  link_design niu_view_check

  # The view holds the derates in its checks but not in its delays, so they
  # are applied here as the top's own flow applies them to the partition's views.
  source $constraints_dir/niu_clocks.sdc
  source $constraints_dir/derates.sdc
  source $constraints_dir/port_load.sdc
  source $constraints_dir/niu_resets.sdc
} else {
  fail "SIDE is neither block nor model"
}
set_propagated_clock [all_clocks]

# The reset inputs' bound of one period without the clock tree has no form in
# Liberty, so both sides time them against the clock like any other input.
foreach name {rst_n presetn trst_n} {
  unset_path_exceptions -setup -from [get_ports $name]
}

# Each port against its own clock at the clock port's edge, so that the
# difference between the two sides is the view's error alone. Scan chain 34
# runs on pclk and chain 35 on tck.
set domains [list pclk [list apb_* presetn {scan_*\[34\]}] tck [list tms tdi tdo trst_n {scan_*\[35\]}]]
set clock_ports {clk pclk tck}
set skipped [concat $clock_ports VDD VSS]
set domain_of {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped} { continue }
  set clock clk
  foreach {other patterns} $domains {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set clock $other }
    }
  }
  dict set domain_of $name $clock
}
dict for {name clock} $domain_of {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

# One line a port and check: slack for inputs, arrival for outputs (ps).
# A port without a path to or from its own clock gets "none".
proc worst_end {delay args} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

set writer [open $table_path.part w]
puts $writer "# port timing of niu, side $side, corner $corner"
set counts {input 0 output 0 none 0}
dict for {name clock} [lsort -stride 2 -dictionary $domain_of] {
  set port [get_ports $name]
  set direction [get_property $port direction]
  dict incr counts $direction
  if {$direction eq "input"} {
    foreach {kind delay} {setup max hold min} {
      set end [worst_end $delay -from $port -to [get_clocks $clock]]
      if {$end eq ""} {
        puts $writer [format "%s input %s %s none" $name $clock $kind]
        dict incr counts none
      } else {
        puts $writer [format "%s input %s %s %.2f" $name $clock $kind [get_property $end slack]]
      }
    }
  } else {
    foreach {kind delay} {max_arrival max min_arrival min} {
      set end [worst_end $delay -from [get_clocks $clock] -to $port]
      if {$end eq ""} {
        puts $writer [format "%s output %s %s none" $name $clock $kind]
        dict incr counts none
      } else {
        puts $writer [format "%s output %s %s %.2f" $name $clock $kind \
          [get_property [lindex [get_property $end points] end] arrival]]
      }
    }
  }
}

# Shortest period of each clock from the block's own register paths, as the
# view's minimum_period gives it: a path between opposite edges has half the
# period.
dict set counts clock 0
if {$side eq "block"} {
  foreach clock $clock_ports {
    set period [get_property [get_clocks $clock] period]
    set needed 0
    foreach {launch capture share} {rise rise 1.0 fall fall 1.0 rise fall 0.5 fall rise 0.5} {
      set from [all_registers -${launch}_clock $clock]
      set to [all_registers -${capture}_clock $clock]
      if {![llength $from] || ![llength $to]} { continue }
      set end [worst_end max -from $from -to $to]
      if {$end ne ""} {
        set needed [expr {max($needed, ($share * $period - [get_property $end slack]) / $share)}]
      }
    }
    if {$needed <= 0} {
      fail "no register path of clock $clock"
    }
    puts $writer [format "%s clock %s min_period %.2f" $clock $clock $needed]
    dict incr counts clock
  }
}

# Ports against the other clocks. The inputs take their delay on one other
# clock at a time, so that a path from an input to that clock's registers is
# timed as a path of that clock alone and the crossings' own bounds stay out
# of it, while the outputs are on yet another clock, so that no input to
# output path ends on it. The outputs are then timed the same way round. A
# line is written only where this side has a path.
set data_inputs [lmap name [dict keys $domain_of] { expr {[get_property [get_ports $name] direction] eq "input" ? $name : [continue]} }]
set data_outputs [lmap name [dict keys $domain_of] { expr {[get_property [get_ports $name] direction] eq "output" ? $name : [continue]} }]
dict set counts cross 0
foreach other $clock_ports {
  set apart [lindex [lsearch -all -inline -not -exact $clock_ports $other] 0]
  set_input_delay 0 -clock $other [get_ports $data_inputs]
  set_output_delay 0 -clock $apart [get_ports $data_outputs]
  foreach name $data_inputs {
    if {[dict get $domain_of $name] eq $other} { continue }
    foreach {kind delay} {setup max hold min} {
      set end [worst_end $delay -from [get_ports $name] -to [get_clocks $other]]
      if {$end eq ""} { continue }
      puts $writer [format "%s input %s cross_%s %.2f" $name $other $kind [get_property $end slack]]
      dict incr counts cross
    }
  }
  set_input_delay 0 -clock $apart [get_ports $data_inputs]
  set_output_delay 0 -clock $other [get_ports $data_outputs]
  foreach name $data_outputs {
    if {[dict get $domain_of $name] eq $other} { continue }
    foreach {kind delay} {max_arrival max min_arrival min} {
      set end [worst_end $delay -from [get_clocks $other] -to [get_ports $name]]
      if {$end eq ""} { continue }
      puts $writer [format "%s output %s cross_%s %.2f" $name $other $kind \
        [get_property [lindex [get_property $end points] end] arrival]]
      dict incr counts cross
    }
  }
}

# Combinational paths from an input to an output, with every port on one
# clock, so that no crossing bound applies to them. One search from all
# inputs to all outputs, which only such paths can meet, finds the outputs.
# Each of those is then searched again without the inputs already found,
# until none is left.
set_input_delay 0 -clock clk [get_ports $data_inputs]
set_output_delay 0 -clock clk [get_ports $data_outputs]
proc path_ends {path} {
  set points [get_property $path points]
  return [list [get_full_name [get_property [lindex $points 0] pin]] \
    [get_full_name [get_property [lindex $points end] pin]]]
}
set reached {}
foreach end [find_timing_paths -path_delay max -from [get_ports $data_inputs] -to [get_ports $data_outputs] \
    -group_path_count 100000 -endpoint_path_count 1] {
  lappend reached [lindex [path_ends $end] 1]
}
set pairs {}
foreach name [lsort -unique -dictionary $reached] {
  set left $data_inputs
  while {[llength $left]} {
    set found [find_timing_paths -path_delay max -from [get_ports $left] -to [get_ports $name] -group_path_count 1]
    if {![llength $found]} { break }
    set start [lindex [path_ends [lindex $found 0]] 0]
    lappend pairs [list $start $name]
    set left [lsearch -all -inline -not -exact $left $start]
  }
}
dict set counts combinational 0
foreach pair [lsort -dictionary $pairs] {
  lassign $pair start name
  foreach {kind delay} {max_delay max min_delay min} {
    set end [worst_end $delay -from [get_ports $start] -to [get_ports $name]]
    if {$end eq ""} {
      puts $writer [format "%s comb %s %s none" $start $name $kind]
    } else {
      puts $writer [format "%s comb %s %s %.2f" $start $name $kind \
        [get_property [lindex [get_property $end points] end] arrival]]
    }
    dict incr counts combinational
  }
}

# Clock latency of each clock from its port to every sink, the partitions'
# own trees inside theirs, without derates, as the view's clock tree path
# arcs hold it. The ports take no driver, so this is the view's first slew.
unset_timing_derate
dict set counts latency 0
foreach clock $clock_ports {
  with_output_to_variable text [list report_clock_latency -include_internal_latency -digits 3 -clock $clock]
  set edges ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set edges ${from}_$to
    } elseif {$edges ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\s*$} $line -> early late]} {
      puts $writer [format "%s latency %s min %.2f" $clock $edges $early]
      puts $writer [format "%s latency %s max %.2f" $clock $edges $late]
      dict incr counts latency 2
      set edges ""
    }
  }
}

puts $writer "# end: [dict get $counts input] inputs, [dict get $counts output] outputs,\
  [dict get $counts clock] clocks, [dict get $counts none] without a path,\
  [dict get $counts cross] between clocks, [dict get $counts combinational] combinational,\
  [dict get $counts latency] latencies"
close $writer
file rename -force $table_path.part $table_path
puts "port_timing: $side $corner written to $table_path ([dict get $counts input] inputs,\
  [dict get $counts output] outputs)"
