# Synthesis of one level at the slow corner (gatesyn)
#
#   gatesyn tools/synth.tcl LEVEL OUT_DIR -threads N -vt {RVT LVT SLVT}
#           -sources {FILES} [-parameters {NAME=VALUE ..}] [-blackboxes {MODULES}] [-units 1]
#
# With -units 1 the run keeps every module, optimised across their borders,
# only to count cells by unit; its netlist is not the flow's.

set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set options [dict create -threads 1 -vt {RVT LVT} -sources {} -parameters {} -blackboxes {} -units 0]
foreach {key value} [lrange $argv 2 end] {
    if {![dict exists $options $key]} {
        error "unknown option $key"
    }
    dict set options $key $value
}
file mkdir $out_dir
set_thread_count [dict get $options -threads]

# slow-corner libraries, standard cells first for the units, macros last
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
foreach vt [dict get $options -vt] {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
        if {[llength $found] != 1} {
            error "expected one $group $vt SS library, found: $found"
        }
        read_liberty $found
    }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# wires of the process
read_lef -tech $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt [dict get $options -vt] {
    read_lef -library $platform_dir/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef -library $platform_dir/lef/fakeregfile_128x64.lef
read_lef -library $platform_dir/lef/fakeregfile_64x64.lef

# Cells that the platform bars (x1p and xp sizes), DFFHQx4 and the scan,
# falling-edge and latch cells, so that every flop is a DFFHQN that the
# physical flow can swap for SDFH. Clock gates come only from the RTL, since
# clock gating is left off.
set barred {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* DHL* DLL*}
# The partition has synchronous resets only, so an asynchronous flop there is
# an error. The top keeps DFFASRHQNx1 for its reset synchronizers.
if {$level ne "niu"} {
    lappend barred DFFASRHQN*
}
set_dont_use $barred

# register names and values as in the RTL, for the equivalence and RTL checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set read_words [list -top $level]
foreach parameter [dict get $options -parameters] {
    lappend read_words -parameter $parameter
}
foreach module [dict get $options -blackboxes] {
    lappend read_words -blackbox $module
}
read_rtl {*}$read_words {*}[dict get $options -sources]
if {[dict get $options -units]} {
    set_keep_hierarchy -all -across
}
link_design

# Clock gates stay as instantiated, also one whose enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

# The reset synchronizers' test selects stay as instantiated, so that the raw
# reset never joins a term that test_mode does not gate.
# Only the top has reset synchronizers.
set selects [get_cells -hierarchical -filter "ref_name =~ AO22*"]
set expected [expr {$level eq "niu" ? 3 : 0}]
if {[llength $selects] != $expected} {
    error "expected $expected reset synchronizer test selects, found [llength $selects]"
}
if {[llength $selects]} {
    set_dont_touch $selects
}
puts "test selects kept: [llength $selects]"

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# The port budgets count from the registers' mean clock arrival, which the
# estimate of the clock tree would move, so the clocks are taken as ideal.
set_clock_latency 0 [all_clocks]
synthesize -stages $out_dir/stages

write_netlist $out_dir/netlist.v

# constraints as read, one self-contained file for each mode
foreach mode {func shift mbist views} {
    set source_file constraints/${level}_${mode}.sdc
    if {![file exists $source_file]} continue
    set reader [open $source_file]
    set text [read $reader]
    close $reader
    while {[regexp {source \[file join \$constraints_dir ([^\]]+)\]} $text line name]} {
        set reader [open constraints/$name]
        set body [string trimright [read $reader]]
        close $reader
        set at [string first $line $text]
        set text [string replace $text $at [expr {$at + [string length $line] - 1}] $body]
    }
    set writer [open $out_dir/${level}_${mode}.sdc w]
    puts $writer "# [file tail $source_file] with its shared files in place, as read by synthesis"
    puts -nonewline $writer $text
    close $writer
}

# reports at SS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 -fields {fanout slew cap} > $out_dir/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.txt

# cell counts by type
set counts [dict create total 0 flops 0 clock_gates 0 buffers 0 inverters 0 macros 0 black_boxes 0 \
                RVT 0 LVT 0 SLVT 0 other_vt 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[string match fakeregfile_* $name]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    if {![string match *_ASAP7_75t_* $name]} {
        dict incr counts black_boxes
        continue
    }
    dict incr counts total
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[string match DFF* $name]} {
        dict incr counts flops
    } elseif {[string match ICG* $name]} {
        dict incr counts clock_gates
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
    switch -glob $name {
        *_75t_R { dict incr counts RVT }
        *_75t_L { dict incr counts LVT }
        *_75t_SL { dict incr counts SLVT }
        default { dict incr counts other_vt }
    }
}
set writer [open $out_dir/counts.txt w]
dict for {key value} $counts {
    puts $writer [format "%-14s %d" $key $value]
}
puts $writer [format "%-14s %.1f" cell_area_um2 $cell_area]
puts $writer [format "%-14s %.1f" macro_area_um2 $macro_area]
set standard [dict get $counts total]
puts $writer [format "%-14s %.1f" slvt_pct [expr {$standard ? 100.0 * [dict get $counts SLVT] / $standard : 0}]]
close $writer

set writer [open $out_dir/timing_summary.txt w]
puts $writer "worst setup slack at SS: [worst_slack -max] ps"
puts $writer "total negative slack at SS: [total_negative_slack -max] ps"
close $writer
