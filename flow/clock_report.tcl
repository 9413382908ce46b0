# Clock skew and insertion delay of a routed level at each corner. At the top,
# the partitions' registers are counted at their clock pin's arrival plus the
# latency that the partition views give.

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl
source $flow_dir/clock_procs.tcl
source $::env(SETTINGS_TCL)

read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Early and late arrival of a clock's rising edge at a pin, in ps
puts "clock report: $level"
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
          puts [format "  %-5s %-3s %s registers seen from the top %6.1f to %6.1f ps, mean %6.1f, %+6.1f from the top's mean" \
            $name $corner [get_full_name $pin] $early $late [expr {($early + $late) / 2}] \
            [expr {($early + $late) / 2 - $mean}]]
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
