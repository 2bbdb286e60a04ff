# Power grid of the 2:1 slot

set previous_stage pins
source [file dirname [file normalize [info script]]]/open.tcl

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Release 1.0's structure: rails on M1 and M2 under every row, straps on M5
# to M7, and wide straps on M8 and M9, which carry no signals and whose
# straps are the block pins. M5 keeps its 1.35 um pitch, since the drop is
# worst on the thin rails between two M5 straps, and the shorter core only
# shortens the M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch $strap_pitch -offset 1.0

# Core vias
# The default via arrays between M6 and M7, and between M8 and M9, break the
# kit's via spacing rules, so they get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The fakeram supply pins are M4 straps, and the core M5 straps cross each
# macro and drop onto them. The rails stop at the back halo, where the rows
# beside a macro end.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells \
  -halo [list $macro_back_halo $macro_back_halo $macro_back_halo $macro_back_halo]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Check that each supply is one piece
check_power_grid -net VDD
check_power_grid -net VSS

# Count the straps that cross each macro
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set straps 0
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] && [$wire yMin] < [$box yMax] && [$wire yMax] > [$box yMin]} {
          incr straps
        }
      }
    }
  }
  puts "pdn: [$inst getName] crossed by $straps M5 straps"
}

write_db $results/pdn.odb
