# Top grid: M1 and M2 rails, M7 straps joined to the partitions' M6 straps, M8 and M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $power_m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $power_m8_width -spacing 1.0 -pitch $power_m8_pitch -offset 1.0
# A first M9 strap at the west edge was drawn past the die at its ends, so the mesh starts further in.
# Every M9 strap runs to the die's edge, so that both supplies have pins on M9, where the bumps land
# (the VDD straps had stopped at the outermost VDD M8 straps, and its pins were on M8 only).
add_pdn_stripe -grid core -layer M9 -width $power_m9_width -spacing 1.0 -pitch $power_m9_pitch -offset 3.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}

# Cut pitches that keep the V6 and V8 arrays within the deck's spacing
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 strap pins meet the M7 straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Ledger SRAMs: M5 straps over the M4 rails, then M6 straps under the M7 straps.
# The core rails stop 0.54 um from each SRAM, inside its placement halo: at
# 1.08 um they stopped under an M7 strap east of the second SRAM, whose stacks
# there got a 5-cut M4-M5 via with an M5 landing 0.336 um wide (M5.W.3).
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078

pdngen

