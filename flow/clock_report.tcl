# Clock skew and insertion delay of a routed level at each corner. At the top,
# the partitions' registers are counted first at their clock pin's arrival
# plus the latency that the partition views give, and then in the flat top.

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl
source $flow_dir/clock_procs.tcl
source $::env(SETTINGS_TCL)
source $::env(CLOCK_SETTINGS_TCL)

read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Early and late arrival of a clock's rising edge at a pin, in ps
puts "clock report: $level"
set view_offsets [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_full_name [get_property $clock sources]]
  foreach corner $corners {
    set times {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[[$inst getMaster] isBlock]} { continue }
      lassign [arrival_ps $pin $name $corner] early late
      lappend times [expr {($early + $late) / 2}]
    }
    if {![llength $times]} { continue }
    set sorted [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "  %-5s %-3s registers %6d  latency mean %6.1f  min %6.1f  max %6.1f  spread %5.1f ps" \
      $name $corner [llength $times] $mean [lindex $sorted 0] [lindex $sorted end] \
      [expr {[lindex $sorted end] - [lindex $sorted 0]}]]

    # SRAM clock pins and partition clock pins on this clock
    set srams {}
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} { continue }
      set pins [expr {[string match fakeregfile_* [$master getName]] ? {wclk rclk} : {clk}}]
      foreach pin_name $pins {
        set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin_name"]
        if {![llength $pin]} { continue }
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        if {![string match "*($name ^)*" $text]} { continue }
        lassign [arrival_ps $pin $name $corner] early late
        if {[string match fakeregfile_* [$master getName]]} {
          lappend srams [expr {($early + $late) / 2}]
        } else {
          set early [expr {$early + [view_latency_ps [$master getName] $corner min]}]
          set late [expr {$late + [view_latency_ps [$master getName] $corner max]}]
          puts [format "  %-5s %-3s %s tree by the view %6.1f to %6.1f ps, midpoint %6.1f, %+6.1f from the top's mean" \
            $name $corner [get_full_name $pin] $early $late [expr {($early + $late) / 2}] \
            [expr {($early + $late) / 2 - $mean}]]
          if {$name eq "clk"} {
            lassign [arrival_ps $pin $name $corner] early late
            set registers [expr {($early + $late) / 2 + [view_register_latency_ps $corner] - $mean}]
            dict set view_offsets [string map {\\ {}} [$inst getName]] $corner $registers
            puts [format "  %-5s %-3s %s registers by the views %+6.1f ps from the top's mean" \
              $name $corner [get_full_name $pin] $registers]
          }
        }
      }
    }
    if {[llength $srams]} {
      set sorted [lsort -real $srams]
      puts [format "  %-5s %-3s SRAM clock pins %4d  latency %6.1f to %6.1f ps, %+6.1f to %+6.1f from the registers' mean" \
        $name $corner [llength $srams] [lindex $sorted 0] [lindex $sorted end] \
        [expr {[lindex $sorted 0] - $mean}] [expr {[lindex $sorted end] - $mean}]]
    }
  }
  with_output_to_variable skew { report_clock_skew -clock $name -digits 1 }
  foreach line [split $skew \n] {
    if {[string trim $line] ne ""} { puts "  $line" }
  }
}

# Latency target of the level's tree, against the extracted registers' mean
# of the main clock at the slow corner
if {$clock_insertion_delay_ps > 0} {
  set latency [mean_latency clk ss]
  set state [expr {abs($latency - $clock_insertion_delay_ps) <= $clock_insertion_tolerance_ps ? "inside" : "outside"}]
  puts [format "  clk   target %s +- %s ps at ss, extracted mean %.1f ps, %s the band" \
    $clock_insertion_delay_ps $clock_insertion_tolerance_ps $latency $state]
} elseif {[info exists clock_balance_blocks] && $clock_balance_blocks} {
  puts "  clk   no latency target: the partitions' clock pins are padded to the top's registers"
} else {
  puts "  clk   no latency target: the tree is left as built, and its latency goes to the top in the views"
}

# A clock tree path of the level's own view at its sharpest clock slew, read
# line by line: the clock pin's group, then the arc, then its first table,
# whose template must start at zero slew
proc view_tree_path_ps {path clock kind} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  set templates {}
  set template ""
  set state pin
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {^lu_table_template\((\w+)\)} $line -> name]} {
      set template $name
    } elseif {$template ne "" && [regexp {^index_1\("([^",]+)} $line -> first]} {
      dict set templates $template $first
      set template ""
    } elseif {$state eq "pin" && $line eq "pin(\"$clock\") \{"} {
      set state arc
    } elseif {$state eq "arc" && $line eq "timing_type : $kind;"} {
      set state table
    } elseif {$state eq "table" && [regexp {^cell_rise\((\w+)\)} $line -> table_template]} {
      set state values
    } elseif {$state eq "values" && [regexp {^values\("([^",]+)} $line -> value]} {
      set state found
      break
    }
  }
  if {$state ne "found" || ![dict exists $templates $table_template] || [dict get $templates $table_template] != 0} {
    error "clock: no $kind of $clock at zero slew in $path"
  }
  return $value
}

# The tree's latency to every sink without derates, against the level's own
# views, which hold it as their clock tree path arcs: the earliest register
# and the latest sink, SRAM clock pins included. The netlist is read again
# under the view constraints, whose clock port has no driver, as the views
# were written.
if {![llength [split [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}]]]} {
  read_verilog $out/final.v
  link_design $level
  read_spef $out/final.spef
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  unset_timing_derate
  foreach corner $corners {
    set view $out/${level}_$corner.lib
    if {![file readable $view]} {
      error "clock: no view $view"
    }
    with_output_to_variable text [list report_clock_latency -include_internal_latency -digits 3 -clock clk -scene $corner]
    set section ""
    foreach line [split $text \n] {
      if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
        set section ${from}_$to
      } elseif {$section eq "rise_rise" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\s*$} $line -> early late]} {
        break
      }
    }
    if {![info exists early]} {
      error "clock: unparsed latency report at $corner"
    }
    set view_early [view_tree_path_ps $view clk min_clock_tree_path]
    set view_late [view_tree_path_ps $view clk max_clock_tree_path]
    puts [format "  clk   %-3s tree without derates or driver %6.1f to %6.1f ps, the view %6.1f to %6.1f ps (%+.1f, %+.1f)" \
      $corner $early $late $view_early $view_late [expr {round(10 * ($view_early - $early)) / 10.0 + 0.0}] \
      [expr {round(10 * ($view_late - $late)) / 10.0 + 0.0}]]
    unset early late
  }
}

# The flat top. The views' longest tree path ends at an SRAM clock pin, some
# 60 to 75 ps after the partition's registers at SS, so the midpoint above
# runs late of the registers. Here the partitions' netlists and SPEF take the
# place of their views, and each partition's registers are measured as the
# top's own are.
set partition_dirs {}
foreach view [split [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : ""}] " "] {
  if {[string match *.lef $view]} { lappend partition_dirs [file dirname $view] }
}
foreach part_dir [lsort -unique $partition_dirs] {
  set instances {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fakeregfile_* [[$inst getMaster] getName]]} {
      lappend instances [string map {\\ {}} [$inst getName]]
    }
  }
  read_verilog $part_dir/final.v
  read_verilog $out/final.v
  link_design -hier $level
  read_spef $out/final.spef
  foreach instance $instances {
    read_spef -path $instance $part_dir/final.spef
  }
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    set times {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      set owner [expr {[regexp {^([^/]+)/} $name -> prefix] && $prefix in $instances ? $prefix : "top"}]
      lassign [arrival_ps $pin clk $corner] early late
      dict lappend times $owner [expr {($early + $late) / 2}]
    }
    set top_mean [expr {[tcl::mathop::+ {*}[dict get $times top]] / [llength [dict get $times top]]}]
    puts [format "  clk   %-3s flat: top registers %6d  mean %6.1f ps" $corner [llength [dict get $times top]] $top_mean]
    foreach instance $instances {
      set values [dict get $times $instance]
      set part_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "  clk   %-3s flat: %s registers %6d  mean %6.1f ps, %+6.1f from the top's mean" \
        $corner $instance [llength $values] $part_mean [expr {$part_mean - $top_mean}]]
      dict set flat_offsets $instance $corner [expr {$part_mean - $top_mean}]
    }
  }
}

# The balance point: the views' figure and the flat top's must each lie within
# the tolerance of the offset that the level's settings give
if {[info exists clock_balance_blocks] && $clock_balance_blocks} {
  if {![info exists flat_offsets] || ![dict size $view_offsets]} {
    error "clock: no partition figures to judge the balance point by"
  }
  set misses 0
  dict for {instance corners_seen} $flat_offsets {
    dict for {corner flat} $corners_seen {
      set target [balance_offset_ps $corner]
      if {![dict exists $view_offsets $instance $corner]} {
        error "clock: no view figure for $instance at $corner"
      }
      set view [dict get $view_offsets $instance $corner]
      set state ok
      if {abs($view - $target) > $clock_balance_tolerance_ps || abs($flat - $target) > $clock_balance_tolerance_ps} {
        set state MISS
        incr misses
      }
      puts [format "  balance %-4s %s %-3s settings %+6.1f, views %+6.1f, flat %+6.1f ps (tolerance %s)" \
        $state $instance $corner $target $view $flat $clock_balance_tolerance_ps]
    }
  }
  if {$misses} {
    error "clock: $misses partition figures outside $clock_balance_tolerance_ps ps of the balance point"
  }
  puts "  balance: every partition within $clock_balance_tolerance_ps ps of the balance point at every corner"
}
