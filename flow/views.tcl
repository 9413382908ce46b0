# Views of a routed level at one corner: abstract LEF (slow corner) and timing model

set flow_dir $::env(FLOW_DIR)
source $flow_dir/common.tcl
source $flow_dir/platform.tcl
source $::env(SETTINGS_TCL)

read_db $out/final.odb

# The M6 stripes are the top's to route in, so they leave the abstract.
if {[info exists routing_stripe_layer] && $corners eq "ss"} {
  foreach obstruction [[block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $routing_stripe_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
}

# The grid gives the M9 straps pins only where they end on the die edge, but
# the bumps land on the straps themselves, so every M9 strap of a supply
# becomes a pin shape of the abstract. The database is not written back.
if {$corners eq "ss"} {
  set bump_layer [[ord::get_db_tech] findLayer M9]
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    set bterm [[block] findBTerm [$net getName]]
    if {$bterm eq "NULL"} { continue }
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $bump_layer} { continue }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $bump_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr straps
      }
    }
    if {$straps} {
      puts "views: [$net getName] has $straps M9 straps as pins"
    }
  }

  # The grown abstract stays out of the level's folder, whose LEFs the GDS
  # merge reads along with the DEF.
  file mkdir $out/abstract
  write_abstract_lef $out/abstract/${level}_grown.lef
  exec python3 $flow_dir/abstract_pins.py $out/abstract/${level}_grown.lef $out/$level.lef \
    --def $out/final.def --gds $out/final.gds >@ stdout
}

# Timing model from the extracted wires, with the partitions' views at the
# same corner. The view constraints leave out the port drivers, which the
# model would otherwise count into every arc.
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corners -cell_name $level $out/${level}_$corners.lib

# The model's tree paths end at the SRAM clock pins, tens of ps after the
# registers, so the registers' mean clock arrival goes beside the model: the
# top balances the partition's clock pin by it.
source $flow_dir/clock_procs.tcl
set handle [open $out/${level}_$corners.latency w]
puts $handle [format "clk %.1f" [mean_latency clk $corners]]
close $handle
