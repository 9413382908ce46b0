# Scan chains by location, after the first global placement

set scan_flop_pattern {SDFHx*}

proc iota {count} {
  set values {}
  for {set i 0} {$i < $count} {incr i} { lappend values $i }
  return $values
}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc place_near {inst anchor} {
  set location [$anchor getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

# A net driven by a tie cell, maybe through buffers
proc constant_driven {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return 1 }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} { return 1 }
    if {![regexp {^(BUF|INV)} $master]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} { return 1 }
  }
  return 0
}

# Scan ports that no logic uses yet: inputs without loads, outputs driven by a tie cell
proc free_scan_ports {} {
  set inputs {}
  set outputs {}
  foreach name [find_ports {scan_in*}] {
    set net [[block] findBTerm $name]
    set net [$net getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} { lappend inputs $name }
  }
  foreach name [find_ports {scan_out*}] {
    set net [[[block] findBTerm $name] getNet]
    if {$net eq "NULL"} {
      lappend outputs $name
      continue
    }
    if {[constant_driven $net]} {
      lappend outputs $name
    }
  }
  return [list [lsort -dictionary $inputs] [lsort -dictionary $outputs]]
}

# Registers by clock, with their places
set flops_by_clock [dict create]
set unclocked {}
foreach inst [[block] getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} { continue }
  if {[matches_any [$inst getName] $scan_exclude]} { continue }
  set clock [clock_source [$inst findITerm CLK]]
  if {$clock eq ""} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend flops_by_clock $clock [list $inst $x $y]
}
if {[llength $unclocked]} {
  error "scan_stitch: [llength $unclocked] scan flops reach no clock port, such as [lindex $unclocked 0]"
}

if {[llength $scan_clocks] == 1} {
  set chain_clocks [lrepeat $scan_chains [lindex $scan_clocks 0]]
} else {
  set chain_clocks $scan_clocks
}
if {[llength $chain_clocks] != $scan_chains} {
  error "scan_stitch: $scan_chains chains but [llength $chain_clocks] chain clocks"
}
foreach clock [dict keys $flops_by_clock] {
  if {$clock ni $chain_clocks} {
    error "scan_stitch: flops on clock $clock but no chain for it"
  }
}

lassign [free_scan_ports] scan_inputs scan_outputs
if {[llength $scan_inputs] < $scan_chains || [llength $scan_outputs] < $scan_chains} {
  error "scan_stitch: $scan_chains chains, but free scan ports are $scan_inputs and $scan_outputs"
}

# Each chain is a U in a strip across the design, so that both of its ends
# lie at the edge that holds the scan ports.
proc u_chains {entries count edge} {
  if {$edge in {north south}} {
    set along 1
    set across 2
  } else {
    set along 2
    set across 1
  }
  set outward [expr {$edge in {north east} ? "-decreasing" : "-increasing"}]
  set inward [expr {$edge in {north east} ? "-increasing" : "-decreasing"}]
  set entries [lsort -integer -index $along $entries]
  set total [llength $entries]
  set chains {}
  for {set part 0} {$part < $count} {incr part} {
    set strip [lrange $entries [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set chain {}
    foreach entry [lsort -integer $outward -index $across [lrange $strip 0 [expr {$half - 1}]]] {
      lappend chain [lindex $entry 0]
    }
    foreach entry [lsort -integer $inward -index $across [lrange $strip $half end]] {
      lappend chain [lindex $entry 0]
    }
    lappend chains $chain
  }
  return $chains
}

set chains [lrepeat $scan_chains {}]
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all -exact $chain_clocks $clock]
  foreach index $indices chain [u_chains [dict get $flops_by_clock $clock] [llength $indices] $scan_port_edge] {
    lset chains $index $chain
  }
}

# No chain ends on a synchronizer's first stage: move such a flop back
foreach index [iota $scan_chains] {
  set chain [lindex $chains $index]
  for {set back [expr {[llength $chain] - 1}]} {$back >= 0} {incr back -1} {
    if {![matches_any [[lindex $chain $back] getName] $scan_no_chain_end]} { break }
  }
  if {$back < 0} {
    error "scan_stitch: chain $index holds only synchronizer first stages"
  }
  set last [expr {[llength $chain] - 1}]
  if {$back != $last} {
    set keeper [lindex $chain $back]
    set chain [lreplace $chain $back $back]
    lappend chain $keeper
    lset chains $index $chain
  }
}

proc distance_to_port {inst port} {
  set box [[[block] findBTerm $port] getBBox]
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# Stitch: port, SI to QN along the chain, buffer to the port
foreach index [iota $scan_chains] {
  set chain [lindex $chains $index]
  set in_port [lindex $scan_inputs $index]
  set out_port [lindex $scan_outputs $index]

  # start at the end nearer the scan ports, unless that would end on a first stage
  set reversed [lreverse $chain]
  if {[distance_to_port [lindex $chain 0] $in_port] > [distance_to_port [lindex $chain end] $in_port]
      && ![matches_any [[lindex $reversed end] getName] $scan_no_chain_end]} {
    set chain $reversed
  }
  set previous [port_net $in_port]
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }
  set out_net [port_net $out_port]
  set constant [net_driver $out_net]
  if {$constant ne "NULL"} {
    odb::dbInst_destroy [$constant getInst]
  }
  set buffer [odb::dbInst_create [block] $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  place_near $buffer [lindex $chain end]
  puts "scan chain $index: [llength $chain] flops on [lindex $chain_clocks $index], $in_port to $out_port"
}

# Tie cells and buffers left without loads by the stitch
set removed 1
while {$removed} {
  set removed 0
  foreach inst [[block] getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} { continue }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      set removed 1
    }
  }
}

# Test input trees: leaf buffers over tiles of loads, then coarser tiles, and
# one root buffer beside the port, so that the port itself meets only that
# buffer. Hardened blocks' pins are loads like the rest.
proc buffer_tree {net leaf_master master tile max_fanout prefix} {
  set level 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  while {[llength $loads] > $max_fanout} {
    incr level
    set clusters [dict create]
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend clusters "[expr {$x / $tile}],[expr {$y / $tile}]" $iterm
    }
    set next {}
    set number 0
    foreach key [lsort -dictionary [dict keys $clusters]] {
      set members [dict get $clusters $key]
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name "${prefix}_${level}_[incr number]"
      set buffer [odb::dbInst_create [block] [expr {$level == 1 ? $leaf_master : $master}] $name]
      set branch [odb::dbNet_create [block] "${name}_net"]
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $net
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      lappend next [$buffer findITerm A]
    }
    puts "$prefix level $level: [llength $next] buffers"
    set loads $next
    set tile [expr {$tile * 3}]
  }
  if {![llength $loads]} { return }
  # root buffer at the port, pulled inside the core
  set root [odb::dbInst_create [block] $master ${prefix}_root]
  set root_net [odb::dbNet_create [block] ${prefix}_root_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm Y] connect $root_net
  [$root findITerm A] connect $net
  set core [[block] getCoreArea]
  set box [[lindex [$net getBTerms] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  puts "$prefix root buffer with [llength $loads] loads"
}

# scan_en is timed in the functional mode too, so the tree uses strong
# buffers over small tiles to keep its insertion delay short.
unset_dont_touch [get_nets $scan_enable_port]
buffer_tree [port_net $scan_enable_port] [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] \
  [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R] [dbu 5.4] 12 scan_en_tree

# test_mode gets a root buffer too, where it has loads. Both port nets keep
# their one buffer from here on: repair may not hang loads on them.
set test_port [[block] findBTerm test_mode]
if {$test_port ne "NULL" && [$test_port getNet] ne "NULL"} {
  buffer_tree [$test_port getNet] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
    [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] [dbu 10.8] 12 test_mode_tree
}
foreach name [list $scan_enable_port test_mode] {
  set bterm [[block] findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}
