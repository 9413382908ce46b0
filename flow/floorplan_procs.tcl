# Procedures that the written floorplan calls

proc core_box {} {
  set box [[block] getCoreArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# The SRAMs' M4 pins lie on M4 tracks (pitch 0.048 um) only where the macro's
# origin is a multiple of the pitch; off the tracks the router finds no access
# to them. A column starts on a multiple of both that and the row height.
set macro_grid_y 2.16

proc on_pin_tracks {y how} {
  set steps [expr {$y / 0.048}]
  set steps [expr {$how eq "ceil" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [format %.3f [expr {$steps * 0.048}]]
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Stack the matching SRAMs flush with a core edge, centred in height
proc place_macro_column {edge orient masters patterns} {
  lassign [core_box] x0 y0 x1 y1
  set insts {}
  foreach pattern $patterns {
    lappend insts {*}[find_insts $masters [list $pattern]]
  }
  if {![llength $insts]} {
    error "place_macro_column: no instance of $masters matches $patterns"
  }
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [lindex [master_size $inst] 1]}]
  }
  set y [expr {$y0 + floor(($y1 - $y0 - $total) / 2 / $::macro_grid_y) * $::macro_grid_y}]
  foreach inst $insts {
    lassign [master_size $inst] width height
    set y [on_pin_tracks $y ceil]
    set x [expr {$edge eq "west" ? $x0 : $x1 - $width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
    set y [expr {$y + $height}]
  }
}

# Place the matching SRAMs side by side, centred in a horizontal band
proc place_macro_row {band_bottom band_top orients x_positions masters patterns} {
  set insts [find_insts $masters $patterns]
  if {[llength $insts] != [llength $x_positions]} {
    error "place_macro_row: [llength $insts] instances of $masters match $patterns, [llength $x_positions] places given"
  }
  foreach inst $insts orient $orients x $x_positions {
    set height [lindex [master_size $inst] 1]
    set y [on_pin_tracks [expr {$band_bottom + floor(($band_top - $band_bottom - $height) / 2 / 0.27) * 0.27}] floor]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %s %s at %.3f %.3f" [$inst getName] $orient $x $y]
  }
}

proc place_partition {name x y} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "place_partition: no instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  puts [format "partition %s at %.3f %.3f" $name $x $y]
}

proc constrain_pins {patterns region} {
  set names [find_ports $patterns]
  if {![llength $names]} {
    error "constrain_pins: no port matches $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $region
  puts "pins [llength $names] ($patterns) on $region"
}

# Routing blockages in horizontal stripes over the whole core
proc block_stripes {layer_name period height offset} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  lassign [core_box] x0 y0 x1 y1
  set count 0
  for {set y [expr {$y0 + $offset}]} {$y < $y1} {set y [expr {$y + $period}]} {
    set top [expr {min($y + $height, $y1)}]
    odb::dbObstruction_create [block] $layer [dbu $x0] [dbu $y] [dbu $x1] [dbu $top]
    incr count
  }
  puts "stripes $count on $layer_name, $height um of every $period um"
}

# Keep the matching instances inside a box; other cells may share it
proc place_region {name x0 y0 x1 y1 patterns} {
  set region [odb::dbRegion_create [block] $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    set inst_name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "place_region: no instance matches $patterns"
  }
  puts [format "region %s: %d instances in %.2f %.2f %.2f %.2f" $name $count $x0 $y0 $x1 $y1]
}

# Partial placement blockages in front of each SRAM's pin edge, so that the
# wires leaving the pins find room before the cells crowd the mouth.
proc shield_macro_pins {width density} {
  global macro_halo
  set count 0
  foreach inst [[block] getInsts] {
    if {![string match fakeregfile_* [[$inst getMaster] getName]]} { continue }
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]
    set y1 [um [$box yMax]]
    # The row-end caps beside the halo stay outside the blockage, which they may not stand under.
    set halo_x [expr {[lindex $macro_halo 0] + 0.432}]
    # Pins lie on the master's west edge, so a mirrored SRAM shows them to the east.
    if {[$inst getOrient] in {MY R180}} {
      set from [expr {$x1 + $halo_x}]
      set to [expr {$from + $width}]
    } else {
      set to [expr {$x0 - $halo_x}]
      set from [expr {$to - $width}]
    }
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set from [expr {max($from, $core_x0)}]
    set to [expr {min($to, $core_x1)}]
    if {$to <= $from} { continue }
    set blockage [odb::dbBlockage_create [block] [dbu $from] [dbu $y0] [dbu $to] [dbu $y1]]
    $blockage setMaxDensity $density
    incr count
  }
  puts "shield_macro_pins: $count blockages of $width um at $density% density"
}

# Place every signal pin where a released abstract had it (a file written by
# flow/pin_list.py), so that a new layout keeps the pin places and their order.
# The list and the netlist's ports must name the same pins, and the die must
# have the released size.
proc place_listed_pins {path} {
  set handle [open $path]
  set places [dict create]
  set size {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} { continue }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "size" && [llength $words] == 3} {
      set size [lrange $words 1 2]
    } elseif {[llength $words] == 6} {
      dict set places [lindex $words 0] [lrange $words 1 end]
    } else {
      close $handle
      error "place_listed_pins: unreadable line in $path: $line"
    }
  }
  close $handle
  set die [[block] getDieArea]
  set die_size [list [um [$die dx]] [um [$die dy]]]
  if {[llength $size] != 2 || abs([lindex $size 0] - [lindex $die_size 0]) > 1e-4
      || abs([lindex $size 1] - [lindex $die_size 1]) > 1e-4} {
    error "place_listed_pins: $path is for a die of '$size', this one is $die_size"
  }
  set tech [ord::get_db_tech]
  set missing {}
  set placed 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    set name [$bterm getName]
    if {![dict exists $places $name]} {
      lappend missing $name
      continue
    }
    lassign [dict get $places $name] layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "place_listed_pins: pin $name on unknown layer $layer_name"
    }
    foreach old [$bterm getBPins] { odb::dbBPin_destroy $old }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $pin setPlacementStatus PLACED
    dict unset places $name
    incr placed
  }
  if {[llength $missing] || [dict size $places]} {
    error "place_listed_pins: [llength $missing] ports not in $path (such as [lrange $missing 0 4]),\
      [dict size $places] listed pins not ports (such as [lrange [dict keys $places] 0 4])"
  }
  puts "pins $placed placed from $path"
}
