# Spare cell groups in free sites near the registers, for later metal-only changes

source $::env(SPARE_SETTINGS_TCL)

set site_width 0
set row_height 0
set row_base inf
foreach row [[block] getRows] {
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set row_base [expr {min($row_base, [[$row getBBox] yMin])}]
}
if {!$row_height} {
  error "spares: the block has no rows"
}

# Lower edge of the row that holds a height
proc row_floor {y} {
  global row_base row_height
  return [expr {$row_base + (($y - $row_base) / $row_height) * $row_height}]
}

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
  global spares_register_masters
  if {[string match spare_* [$inst getName]]} { return 0 }
  foreach pattern $spares_register_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} { return 1 }
  }
  return 0
}

# Registers
set registers {}
foreach inst [[block] getInsts] {
  if {[is_register $inst]} {
    lassign [spare_center $inst] x y
    lappend registers [list $inst $x $y]
  }
}
if {![llength $registers]} {
  error "spares: no register matches $spares_register_masters"
}

# Rows by their lower edge
set rows [dict create]
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Occupied stretches of each row: cells, macros with their halos, and placement blockages
set taken [dict create]
proc take {xlo ylo xhi yhi} {
  global taken row_height rows
  for {set y [row_floor $ylo]} {$y < $yhi} {incr y $row_height} {
    if {[dict exists $rows $y]} {
      dict lappend taken $y [list $xlo $xhi]
    }
  }
}
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} { continue }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    take [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  } else {
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [[block] getBlockages] {
  set box [$blockage getBBox]
  take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Rows that may take spares: at the top only rows that hold registers, and
# there only within the span of those registers, which keeps the groups out
# of the strip and the channels that carry port buffers alone.
set spans [dict create]
foreach entry $registers {
  lassign $entry inst x y
  set row_y [expr {[[$inst getBBox] yMin]}]
  if {[dict exists $spans $row_y]} {
    lassign [dict get $spans $row_y] lo hi
    dict set spans $row_y [list [expr {min($lo, $x)}] [expr {max($hi, $x)}]]
  } else {
    dict set spans $row_y [list $x $x]
  }
}

# Free gaps by row, on the site grid
set gaps [dict create]
foreach y [lsort -integer [dict keys $rows]] {
  if {$spares_register_rows && ![dict exists $spans $y]} { continue }
  set stretches {}
  if {[dict exists $taken $y]} {
    set stretches [lsort -integer -index 0 [dict get $taken $y]]
  }
  set row_gaps {}
  foreach segment [dict get $rows $y] {
    lassign $segment row_lo row_hi orient
    set lo $row_lo
    set hi $row_hi
    if {$spares_register_rows} {
      lassign [dict get $spans $y] span_lo span_hi
      set lo [expr {max($lo, $row_lo + (($span_lo - $row_lo) / $site_width) * $site_width)}]
      set hi [expr {min($hi, $row_lo + (($span_hi - $row_lo) / $site_width + 1) * $site_width)}]
    }
    set cursor $lo
    foreach stretch $stretches {
      lassign $stretch xlo xhi
      if {$xhi <= $cursor || $xlo >= $hi} { continue }
      set end [expr {$row_lo + (($xlo - $row_lo) / $site_width) * $site_width}]
      if {$end > $cursor} { lappend row_gaps [list $cursor [expr {min($end, $hi)}] $orient] }
      set cursor [expr {max($cursor, $row_lo + (($xhi - $row_lo + $site_width - 1) / $site_width) * $site_width)}]
    }
    if {$cursor < $hi} { lappend row_gaps [list $cursor $hi $orient] }
  }
  if {[llength $row_gaps]} { dict set gaps $y $row_gaps }
}

# Nearest free place for a cell of the given width to a point, searched over
# the rows within reach; the gap it takes is split.
proc take_gap {width cx cy reach} {
  global gaps row_height
  set best {}
  set best_cost inf
  for {set y [row_floor [expr {$cy - $reach}]]} {$y <= $cy + $reach} {incr y $row_height} {
    if {![dict exists $gaps $y]} { continue }
    set dy [expr {abs($y + $row_height / 2 - $cy)}]
    if {$dy >= $best_cost} { continue }
    set index 0
    foreach gap [dict get $gaps $y] {
      lassign $gap lo hi orient
      if {$hi - $lo >= $width} {
        set x [expr {min(max($cx - $width / 2, $lo), $hi - $width)}]
        set x [expr {$lo + (($x - $lo) / $::site_width) * $::site_width}]
        set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
        if {$cost < $best_cost && $cost <= $reach} {
          set best_cost $cost
          set best [list $y $index $x $orient]
        }
      }
      incr index
    }
  }
  if {![llength $best]} { return {} }
  lassign $best y index x orient
  lassign [lindex [dict get $gaps $y] $index] lo hi
  set pieces {}
  if {$x > $lo} { lappend pieces [list $lo $x $orient] }
  if {$x + $width < $hi} { lappend pieces [list [expr {$x + $width}] $hi $orient] }
  dict set gaps $y [lreplace [dict get $gaps $y] $index $index {*}$pieces]
  return [list $x $y $orient]
}

# One group: its cells by kind, widest first near the centre, and the tie
# cells that hold every input low
set kinds [concat [list [list flop $scan_cell 1]] $spares_cells]
set kind_names {}
set by_width {}
foreach kind $kinds {
  set master [[ord::get_db] findMaster [lindex $kind 1]]
  if {$master eq "NULL"} { error "spares: no cell [lindex $kind 1]" }
  lappend kind_names [lindex $kind 0]
  lappend by_width [list [$master getWidth] $kind]
}
set tie_master [[ord::get_db] findMaster $spares_tie]

# Where no free site lies within reach, nor within the rule's limit (the
# east end of the top's band is packed around the APB pins), the cell goes
# at the centre and the legalizer makes room for it once every group is
# placed.
set crowded {}
proc place_cell {master name cx cy} {
  global spares_search spares_limit crowded rows site_width
  set spot [take_gap [$master getWidth] $cx $cy [dbu $spares_search]]
  if {![llength $spot]} {
    set spot [take_gap [$master getWidth] $cx $cy [dbu $spares_limit]]
  }
  set inst [odb::dbInst_create [block] $master $name]
  if {![llength $spot]} {
    set y [row_floor $cy]
    if {![dict exists $rows $y]} { error "spares: no row under [um $cx] [um $cy] for $name" }
    lassign [lindex [dict get $rows $y] 0] row_lo row_hi orient
    set x [expr {$row_lo + (($cx - [$master getWidth] / 2 - $row_lo) / $site_width) * $site_width}]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend crowded $inst
    return $inst
  }
  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  return $inst
}

proc place_group {group cx cy} {
  global by_width tie_master spares_tie_fanout
  set cells {}
  set inputs {}
  foreach entry [lsort -integer -decreasing -index 0 $by_width] {
    lassign [lindex $entry 1] kind_name master_name count
    set master [[ord::get_db] findMaster $master_name]
    for {set i 0} {$i < $count} {incr i} {
      set inst [place_cell $master spare_${group}_${kind_name}_$i $cx $cy]
      lappend cells [list $kind_name $inst]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
      }
    }
  }
  set ties [expr {([llength $inputs] + $spares_tie_fanout - 1) / $spares_tie_fanout}]
  for {set t 0} {$t < $ties} {incr t} {
    set suffix [expr {$t ? "_$t" : ""}]
    set tie [place_cell $tie_master spare_${group}_tie$suffix $cx $cy]
    set net [odb::dbNet_create [block] spare_${group}_low$suffix]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    foreach iterm [lrange $inputs [expr {$t * $spares_tie_fanout}] [expr {($t + 1) * $spares_tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells [list tie $tie]
  }

  # Held from here on: no repair may size, move, buffer or remove them
  foreach entry $cells {
    [lindex $entry 1] setDoNotTouch 1
  }
  return $cells
}

proc remove_group {cells} {
  set nets {}
  foreach entry $cells {
    set inst [lindex $entry 1]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match spare_* [$net getName]]} { dict set nets [$net getName] $net }
    }
  }
  foreach net [dict values $nets] {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  }
  foreach entry $cells {
    odb::dbInst_destroy [lindex $entry 1]
  }
}

# Largest distance from a point to the nearest cell of each kind among the given cells
proc reach_of {cells x y} {
  set nearest [dict create]
  foreach entry $cells {
    lassign $entry kind inst
    lassign [spare_center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {![dict exists $nearest $kind] || $distance < [dict get $nearest $kind]} {
      dict set nearest $kind $distance
    }
  }
  return [tcl::mathfunc::max {*}[dict values $nearest]]
}

# Groups until every register is served. The next group is centred on the
# mean of the open registers around the first open one, in rows from the
# south, and serves the nearest ones in reach up to the cap, so that dense
# staging rows get more groups.
set radius [dbu $spares_radius]
set limit [dbu $spares_limit]
set open [lsort -integer -index 1 [lsort -integer -index 2 $registers]]
set group 0
set spare_cells {}
set group_places {}
set worst 0
while {[llength $open]} {
  lassign [lindex $open 0] first fx fy
  set sum_x 0
  set sum_y 0
  set near 0
  foreach entry $open {
    lassign $entry inst x y
    if {abs($x - $fx) + abs($y - $fy) <= $radius} {
      incr sum_x $x
      incr sum_y $y
      incr near
    }
  }
  set cx [expr {$sum_x / $near}]
  set cy [expr {$sum_y / $near}]
  incr group
  set cells [place_group $group $cx $cy]

  # A group whose cells found free sites only far from a crowded centre is
  # placed again around the first open register itself
  if {[reach_of [concat $spare_cells $cells] $fx $fy] > $limit && ($cx != $fx || $cy != $fy)} {
    remove_group $cells
    set cx $fx
    set cy $fy
    set cells [place_group $group $cx $cy]
  }

  set served {}
  set kept {}
  foreach entry $open {
    lassign $entry inst x y
    set reach inf
    if {abs($x - $cx) + abs($y - $cy) <= $radius + [dbu $spares_search]} {
      set reach [reach_of [concat $spare_cells $cells] $x $y]
    }
    if {$reach <= $radius} {
      lappend served [list $reach $entry]
    } else {
      lappend kept $entry
    }
  }
  # Where free sites lie far from the centre the group serves only the
  # nearest registers within the check's limit.
  if {![llength $served]} {
    set kept {}
    foreach entry $open {
      lassign $entry inst x y
      if {abs($x - $cx) + abs($y - $cy) <= $limit + [dbu $spares_search]
          && [set reach [reach_of [concat $spare_cells $cells] $x $y]] <= $limit} {
        lappend served [list $reach $entry]
      } else {
        lappend kept $entry
      }
    }
  }
  if {![llength $served]} {
    set places [lmap entry $cells {lmap value [spare_center [lindex $entry 1]] {um $value}}]
    error "spares: group $group at [um $cx] [um $cy] serves no register, free sites are too far\
      (first open register [[lindex $open 0 0] getName] at [um $fx] [um $fy], reach [um [reach_of $cells $fx $fy]] um,\
      cells at $places)"
  }
  set served [lsort -integer -index 0 $served]
  foreach entry [lrange $served $spares_max_registers end] {
    lappend kept [lindex $entry 1]
  }
  set served [lrange $served 0 [expr {$spares_max_registers - 1}]]
  foreach entry $served {
    set worst [expr {max($worst, [lindex $entry 0])}]
  }
  set open [lsort -integer -index 1 [lsort -integer -index 2 $kept]]
  lappend spare_cells {*}$cells
  lappend group_places [list $group $cx $cy [llength $served]]
}

if {[llength $crowded]} {
  # The legalizer keeps cells that belong to no group out of a region, so a
  # cell placed inside one joins the region's group first
  foreach inst $crowded {
    lassign [spare_center $inst] x y
    foreach region_group [[block] getGroups] {
      set region [$region_group getRegion]
      if {$region eq "NULL"} { continue }
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $region_group addInst $inst
        }
      }
    }
  }
  detailed_placement
  foreach inst $crowded {
    $inst setPlacementStatus LOCKED
  }
  puts "spares: [llength $crowded] cells found no free site within $spares_limit um and were legalized in place"
}

# Spare list for the later stages and the check
set listing [open $out/spares.txt w]
puts $listing "# level $level: groups, then cells (group name master x y orient), places in um"
puts $listing "kinds [join $kind_names ,],tie"
foreach place $group_places {
  lassign $place number cx cy count
  puts $listing [format "group %d %.3f %.3f %d" $number [um $cx] [um $cy] $count]
}
foreach entry $spare_cells {
  lassign $entry kind inst
  set name [$inst getName]
  regexp {^spare_(\d+)_} $name -> number
  lassign [$inst getLocation] x y
  puts $listing [format "cell %s %s %s %s %.3f %.3f %s" $number $kind $name [[$inst getMaster] getName] \
    [um $x] [um $y] [$inst getOrient]]
}
close $listing

# Share of the cells as the stage reports count them, taps left out
set placed 0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} { incr placed }
}
puts [format "spares: %d groups, %d cells, %.2f%% of %d placed cells; %d registers, each within %.2f um of every kind" \
  $group [llength $spare_cells] [expr {100.0 * [llength $spare_cells] / $placed}] $placed [llength $registers] [um $worst]]
