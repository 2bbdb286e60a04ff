# Detailed placement of the 2:1 slot

set previous_stage stitch
source [file dirname [file normalize [info script]]]/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bring macro pin drivers to the pin side
# A cell whose output drives one macro input alone belongs beside that pin.
# Global placement pulls such cells toward the registers that feed them,
# and for the east weight bank those can stand in the channel behind it.
# A driver level with the macro and wholly behind its back edge is moved out
# of the halo in front of its pin before the repairs see its wire.
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} {
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock] || [$driver isFixed]} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$driver getLocation] x y
    if {$y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
    set width [[$driver getMaster] getWidth]
    if {$pin_x - [$box xMin] > [$box xMax] - $pin_x && $x + $width <= [$box xMin]} {
      $driver setLocation [expr {[$box xMax] + $halo}] $pin_y
      incr moved
    } elseif {$pin_x - [$box xMin] <= [$box xMax] - $pin_x && $x >= [$box xMax]} {
      $driver setLocation [expr {[$box xMin] - $halo - $width}] $pin_y
      incr moved
    }
  }
}
puts "dplace: $moved macro pin drivers brought to the pin side"

# Repair slew, load and fan-out
estimate_parasitics -placement
repair_design

# Repair setup on ideal clocks
repair_timing -setup

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Write placed design
write_db $results/dplace.odb
write_def $results/dplace.def
write_verilog $results/dplace.v
report_design_area
