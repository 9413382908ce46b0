# Shared procedures of the layout stages

set level $::env(LEVEL)
set out $::env(OUT)

proc block {} {
  return [ord::get_db_block]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Instances whose master and name match any of the glob patterns, by name
proc find_insts {master_patterns name_patterns} {
  set found {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ ""} [$inst getName]]
    set master_ok 0
    foreach pattern $master_patterns {
      if {[string match $pattern $master]} { set master_ok 1 }
    }
    if {!$master_ok} { continue }
    foreach pattern $name_patterns {
      if {[string match $pattern $name]} {
        lappend found [list $name $inst]
        break
      }
    }
  }
  set result {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend result [lindex $pair 1]
  }
  return $result
}

# Port names that match any of the glob patterns
proc find_ports {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc write_stage {name} {
  global out
  write_db $out/$name.odb
  write_def $out/$name.def
  puts "stage $name written"
}

# The functional constraints are mode func, so that a second mode can join
# them: the first mode named replaces the default one and its constraints.
proc read_timing_setup {} {
  global level
  set_mode func
  read_sdc $::env(SDC)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  source $::env(FLOW_DIR)/timing.tcl
}

# Shift constraints as a second mode, one scene a corner, so that hold repair
# covers the scan and reset paths that only shift times. Commands stay in func.
proc add_shift_mode {} {
  global corners
  read_sdc -mode shift $::env(SHIFT_SDC)
  foreach corner $corners {
    define_scene shift_$corner -mode shift -liberty [corner_libs $corner]
  }
  set_mode shift
  set_propagated_clock [all_clocks]
  set_mode func
}

# The timer gives nets that case analysis holds constant no slew, so repair
# never sees the test inputs' trees, though sign-off holds them to the limits:
# repair them with the test inputs released, then hold these again as the
# functional constraints do.
proc repair_test_inputs {} {
  set ports [get_ports -quiet {scan_en test_mode}]
  if {![llength $ports]} { return }
  unset_case_analysis $ports
  repair_design
  set_case_analysis 0 $ports
}
