# Gate on the final database: legal placement, supplies joined, every signal net routed

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl

read_db $out/final.odb

# placement and macros
set placement_faults 0
if {[catch {check_placement -verbose -report_file $out/gate.placement.rpt}]} {
  set placement_faults 1
}
set outside_macros 0
set die [[block] getDieArea]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    incr outside_macros
  }
  if {![$inst isFixed]} { incr outside_macros }
}

# supplies
set supply_faults 0
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name}]} {
    incr supply_faults
  }
}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr supply_faults
    }
  }
}

# unrouted signal nets
set unrouted 0
foreach net [[block] getNets] {
  if {[$net isSpecial] || [$net getSigType] == "POWER" || [$net getSigType] == "GROUND"} { continue }
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$terminals < 2} { continue }
  if {[$net getWire] == "NULL"} {
    incr unrouted
    if {$unrouted <= 20} { puts "gate: unrouted net [$net getName]" }
  }
}

# Ports: each input meets only buffers (clocks their tree's root) and each
# output is driven by a buffer, as sign-off asks of every port that switches
set port_faults 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL"} { continue }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
      set buffered 0
    } else {
      set buffered [regexp {^(BUF|CKBUF)} [$master getName]]
    }
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal] && !$buffered} {
      incr port_faults
      puts "gate: input [$bterm getName] meets [[$iterm getInst] getName] ([$master getName])"
    }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && !$buffered} {
      incr port_faults
      puts "gate: output [$bterm getName] is driven by [[$iterm getInst] getName] ([$master getName])"
    }
  }
}

set metrics [open $out/gate.metrics w]
puts $metrics "placement_faults $placement_faults"
puts $metrics "macro_faults $outside_macros"
puts $metrics "supply_faults $supply_faults"
puts $metrics "unrouted_nets $unrouted"
puts $metrics "port_faults $port_faults"
close $metrics
puts "gate: [join [split [exec cat $out/gate.metrics] \n] {, }]"
