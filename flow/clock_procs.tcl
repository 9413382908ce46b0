# Clock tree procedures shared by the stages after placement

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Clock gates that drive an SRAM clock pin, with the net that clocks each gate
proc sram_clock_gates {} {
  set gates {}
  foreach inst [[block] getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} { continue }
    foreach pin {wclk rclk} {
      set net [[$inst findITerm $pin] getNet]
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "clock: [$inst getName]/$pin is not driven by a clock gate"
      }
      set gate [$driver getInst]
      lappend gates [list $gate [[[$gate findITerm CLK] getNet] getName]]
    }
  }
  return $gates
}

# Nets behind a clock net, through repeaters only, that reach register clock pins
proc register_leaf_nets {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getId]]} { continue }
    dict set seen [$current getId] 1
    set leaf 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf} { lappend found $current }
  }
  return $found
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list [[$bterm getBBox] xMin] [[$bterm getBBox] yMin]]
  }
  return {0 0}
}

# Each SRAM clock gate joins the register leaf net nearest to it, behind the
# same gates as before, so that the SRAM is clocked with its registers.
proc hang_sram_gates {gates gate_master} {
  set master [[ord::get_db] findMaster $gate_master]
  foreach entry $gates {
    lassign $entry gate net_name
    # The wrappers' ICGx1 takes about 200 ps to drive an SRAM clock pin at SS.
    $gate swapMaster $master
    set origin [[block] findNet $net_name]
    set leaves [register_leaf_nets $origin]
    set chosen $origin
    set best inf
    lassign [$gate getLocation] gate_x gate_y
    foreach leaf $leaves {
      lassign [net_driver_location $leaf] x y
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$distance < $best} {
        set best $distance
        set chosen $leaf
      }
    }
    [$gate findITerm CLK] connect $chosen
    puts "clock: [$gate getName] on [$chosen getName]"
  }
}

# Mean register clock arrival of a clock at one corner, in ps
proc mean_latency {clock corner} {
  return [mean_clock_arrival $clock $corner]
}

# A clock port whose net drives registers with no tree gets one buffer, since
# the tree builder leaves a clock of a few registers unbuffered.
proc buffer_bare_clocks {} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[block] findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { continue }
      set net [$bterm getNet]
      set bare 0
      foreach iterm [$net getITerms] {
        if {[is_register [$iterm getInst]]} { set bare 1 }
      }
      if {$bare} {
        set name [$net getName]
        insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${name}_root \
          -net_name ${name}_root
        puts "clock: $name had no tree, buffered at its port"
      }
    }
  }
}

# Sign-off holds scan_en and test_mode at 0 in the functional mode and times
# shift at 10 ns, so their setup at the functional clock is no real path; it
# would only send repair after the clock gates' test enables at the tree's
# root. Their hold stays, for shift.
proc release_test_setup {} {
  set ports [get_ports -quiet {scan_en test_mode}]
  if {[llength $ports]} {
    set_false_path -setup -from $ports
  }
}

# Early and late clock arrival of a pin at one scene, in ps
proc arrival_ps {pin clock corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp "\\($clock \\^\\) r (-?\[0-9\]\[0-9.\]*):(-?\[0-9\]\[0-9.\]*)" $text -> early late]} {
    error "clock: no rising arrival of $clock at [get_full_name $pin]: $text"
  }
  return [list $early $late]
}

# View latency of a block pin, from the view's clock tree arcs at this corner
proc view_latency_ps {master corner side} {
  global block_libs
  foreach path $block_libs {
    if {![string match *_${corner}.lib $path]} { continue }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set kind [expr {$side eq "max" ? "max_clock_tree_path" : "min_clock_tree_path"}]
    # The first entry of the table, at the sharpest clock slew
    set pattern "timing_type : $kind;"
    append pattern {\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)}
    if {[regexp $pattern $text -> value]} {
      return $value
    }
  }
  error "clock: no $side clock tree latency for $master at $corner"
}

# Registers' mean clock arrival of a block from its clock pin, which its views
# stage writes beside each corner's timing model
proc view_register_latency_ps {corner} {
  global block_libs
  foreach path $block_libs {
    if {![string match *_${corner}.lib $path]} { continue }
    set handle [open [file rootname $path].latency]
    set text [read $handle]
    close $handle
    if {[regexp {^clk (-?[0-9.]+)} $text -> value]} {
      return $value
    }
    error "clock: unreadable latency beside $path: $text"
  }
  error "clock: no block view at $corner"
}

# A hardened block's registers, as the top sees them, at one corner: the clock
# pin's arrival and either the registers' mean latency from the block's views
# (balance point "registers") or the mean of the view's shortest and longest
# tree path ("midpoint", releases 1.0 to 1.2)
proc block_register_latency {inst clock corner} {
  set pin [get_pins "[string map {\\ {}} [$inst getName]]/clk"]
  lassign [arrival_ps $pin $clock $corner] early late
  if {[info exists ::clock_balance_point] && $::clock_balance_point eq "registers"} {
    return [expr {($early + $late) / 2 + [view_register_latency_ps $corner]}]
  }
  set early [expr {$early + [view_latency_ps [[$inst getMaster] getName] $corner min]}]
  set late [expr {$late + [view_latency_ps [[$inst getMaster] getName] $corner max]}]
  return [expr {($early + $late) / 2}]
}

# Where the level's settings place the blocks' registers against its own, at one corner
proc balance_offset_ps {corner} {
  set name ::clock_balance_offset_${corner}_ps
  return [expr {[info exists $name] ? [set $name] : 0}]
}

# The point that the trim aims at on the views. The flat top puts the blocks'
# registers a little later than their views do (the pin's real edge), so the
# trim aims half of that earlier, and both figures keep the same room.
proc balance_aim_ps {corner} {
  set name ::clock_balance_flat_later_${corner}_ps
  return [expr {[balance_offset_ps $corner] - ([info exists $name] ? [set $name] / 2.0 : 0)}]
}

# Each block's clock pin is delayed, one buffer at a time, until its
# registers' mean arrival comes within half a buffer of the top's own
# registers at the slow corner. The tree builder balances a block by its
# longest tree path, which left the partitions' registers 36 ps ahead of the
# top's at SS and 12 at FF, and hold repair then buffered the paths from
# partition outputs to the top's ports.
proc balance_blocks {clock buffer_master} {
  set excess [expr {[info exists ::clock_balance_estimate_excess_ps] ? $::clock_balance_estimate_excess_ps : 0}]
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeregfile_* [[$inst getMaster] getName]]} { continue }
    set name [string map {\\ {}} [$inst getName]]
    set pads 0
    set target [expr {[mean_latency $clock ss] + [balance_offset_ps ss] - $excess}]
    set latency [block_register_latency $inst $clock ss]
    set before $latency
    while {$pads < 8} {
      set shortfall [expr {$target - $latency}]
      if {$pads > 0 && $shortfall < $last_gain / 2} { break }
      if {$pads == 0 && $shortfall < 5} { break }
      incr pads
      insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $buffer_master \
        -buffer_name ${name}_clk_delay$pads -net_name ${name}_clk_delay$pads
      detailed_placement
      estimate_parasitics -placement
      set previous $latency
      set latency [block_register_latency $inst $clock ss]
      set last_gain [expr {$latency - $previous}]
    }
    # A delay buffer moves the registers by 20 to 30 ps, so the last one is
    # sized to bring them within a few ps of the target.
    if {$pads > 0 && [info exists ::clock_trim_buffers]} {
      set driver [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
      set last [get_cells [string map {\\ {}} [$driver getName]]]
      set best [[$driver getMaster] getName]
      set best_error [expr {abs($target - $latency)}]
      foreach master $::clock_trim_buffers {
        replace_cell $last $master
        detailed_placement
        estimate_parasitics -placement
        set trial [block_register_latency $inst $clock ss]
        if {abs($target - $trial) < $best_error} {
          set best $master
          set best_error [expr {abs($target - $trial)}]
        }
      }
      replace_cell $last $best
      detailed_placement
      estimate_parasitics -placement
      set latency [block_register_latency $inst $clock ss]
    }
    puts [format "clock: %s registers %.1f -> %.1f ps at ss after %d delay buffers, the top's at %.1f" \
      $name $before $latency $pads $target]
  }
}

# Nets of the input ports and the buffers that they drive, bar the clocks
proc input_port_buffers {} {
  set nets {}
  set buffers {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} { continue }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
    lappend nets [string map {\\ {}} [$net getName]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend buffers [string map {\\ {}} [$inst getName]]
      }
    }
  }
  return [list $nets $buffers]
}

# The delay buffers ahead of each block's clock pin are sized again on the
# extracted wires. The tree stage balances on estimated wires, which put the
# top's registers some 20 ps later than the routed tree has them, and at one
# corner only: each buffer in turn takes the size that brings the worse of
# the two corners closest to its target.
proc block_balance_error {inst clock targets} {
  set worst 0
  dict for {corner target} $targets {
    set worst [expr {max($worst, abs($target - [block_register_latency $inst $clock $corner]))}]
  }
  return $worst
}

# Each buffer of a chain in turn takes the size that brings the block closest
# to its targets; returns the error left
proc size_chain {inst clock targets chain masters} {
  set error [block_balance_error $inst $clock $targets]
  foreach buffer $chain {
    set cell [get_cells [string map {\\ {}} [$buffer getName]]]
    set best [[$buffer getMaster] getName]
    foreach master $masters {
      replace_cell $cell $master
      set trial [block_balance_error $inst $clock $targets]
      if {$trial < $error} {
        set best $master
        set error $trial
      }
    }
    replace_cell $cell $best
  }
  return $error
}

# With keep_source set, the buffer on the clock net that the chains share
# keeps its size, so a new route of that net cannot move the other blocks.
proc trim_blocks {clock buffer_masters tolerance {keep_source 0}} {
  set targets [dict create]
  foreach corner {ss ff} {
    dict set targets $corner [expr {[mean_latency $clock $corner] + [balance_aim_ps $corner]}]
  }
  set trimmed {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock] || [string match fakeregfile_* [[$inst getMaster] getName]]} { continue }
    set name [string map {\\ {}} [$inst getName]]
    set before [lmap corner {ss ff} {block_register_latency $inst $clock $corner}]

    set chain {}
    set driver [[$inst findITerm clk] getNet]
    while {$driver ne "NULL" && [$driver getFirstOutput] ne "NULL"} {
      set buffer [[$driver getFirstOutput] getInst]
      if {![string match *_clk_delay* [$buffer getName]]} { break }
      lappend chain $buffer
      set driver [[$buffer findITerm A] getNet]
    }

    set sized [expr {$keep_source ? [lrange $chain 0 end-1] : $chain}]
    set error [block_balance_error $inst $clock $targets]
    if {$error > $tolerance} {
      set error [size_chain $inst $clock $targets $sized $buffer_masters]
    }

    # A kept source may still change its threshold voltage at its own size,
    # which leaves the load on the shared net as it was but moves the two
    # corners by different amounts; the rest of the chain is sized again
    # for each choice.
    if {$keep_source && $error > $tolerance && [llength $chain] > [llength $sized]} {
      set source [lindex $chain end]
      set source_cell [get_cells [string map {\\ {}} [$source getName]]]
      set best_source [[$source getMaster] getName]
      set best_sizes [lmap buffer $sized {[$buffer getMaster] getName}]
      foreach flavor [lsort -unique [lmap suffix {R L} {regsub {_ASAP7_75t_[A-Z]+$} $best_source _ASAP7_75t_$suffix}]] {
        if {$flavor eq $best_source || [lsearch -exact $buffer_masters $flavor] < 0} { continue }
        replace_cell $source_cell $flavor
        set trial [size_chain $inst $clock $targets $sized $buffer_masters]
        if {$trial < $error} {
          set error $trial
          set best_source $flavor
          set best_sizes [lmap buffer $sized {[$buffer getMaster] getName}]
        }
      }
      replace_cell $source_cell $best_source
      foreach buffer $sized size $best_sizes {
        replace_cell [get_cells [string map {\\ {}} [$buffer getName]]] $size
      }
    }

    # A block still early gets one more delay buffer, and the chain is sized
    # again from there, since the sizes alone cannot slow it (a weaker buffer
    # sharpens the edge it drives less than it slows its own). The longer
    # chain stays only where it ends closer to the point.
    if {$error > $tolerance && [block_register_latency $inst $clock ss] < [dict get $targets ss]} {
      set sizes [lmap buffer $chain {[$buffer getMaster] getName}]
      set added [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell [lindex $buffer_masters 0] \
        -buffer_name ${name}_clk_delay_trim -net_name ${name}_clk_delay_trim]
      set added_inst [[block] findInst [get_full_name $added]]
      set trial [size_chain $inst $clock $targets [linsert $sized 0 $added_inst] $buffer_masters]
      if {$trial < $error} {
        set error $trial
        set chain [linsert $chain 0 $added_inst]
      } else {
        remove_buffers [list $added]
        foreach buffer $chain size $sizes {
          replace_cell [get_cells [string map {\\ {}} [$buffer getName]]] $size
        }
      }
    }
    foreach buffer $chain {
      lappend trimmed [$buffer getName]
    }
    set after [lmap corner {ss ff} {block_register_latency $inst $clock $corner}]
    puts [format "clock trim: %s registers %.1f / %.1f -> %.1f / %.1f ps at ss / ff, targets %.1f / %.1f, %d delay buffers" \
      $name {*}$before {*}$after {*}[dict values $targets] [llength $chain]]
  }
  return $trimmed
}
