# Spare cells after placement: each listed cell as placed, held and tied

# Stops the stage where a spare cell placed by flow/spares.tcl was moved,
# resized, removed, released or wired to anything but its group's tie cells.
proc check_spares {stage} {
  global out
  set path $out/spares.txt
  if {![file exists $path]} {
    error "$stage: no spare list $path"
  }
  set handle [open $path]
  set listed 0
  set faults {}
  while {[gets $handle line] >= 0} {
    if {[lindex $line 0] ne "cell"} { continue }
    lassign $line - group kind name master x y orient
    incr listed
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
      lappend faults "$name is gone"
      continue
    }
    lassign [$inst getLocation] ix iy
    if {[[$inst getMaster] getName] ne $master} { lappend faults "$name is now [[$inst getMaster] getName]" }
    if {[dbu $x] != $ix || [dbu $y] != $iy || [$inst getOrient] ne $orient} { lappend faults "$name moved" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} { lappend faults "$name is [$inst getPlacementStatus]" }
    if {![$inst isDoNotTouch]} { lappend faults "$name is not held" }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$kind ne "tie" && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend faults "$name/$pin drives [$net getName]"
        }
        continue
      }
      if {$net eq "NULL" || ![string match spare_${group}_low* [$net getName]]} {
        lappend faults "$name/$pin is not on its group's tie net"
      }
    }
  }
  close $handle
  if {!$listed} {
    error "$stage: $path lists no spare cell"
  }
  if {[llength $faults]} {
    error "$stage: [llength $faults] spare faults, such as [join [lrange $faults 0 4] {; }]"
  }
  puts "$stage: $listed spare cells as placed"
}
