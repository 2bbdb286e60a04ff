# Macro placement of the 1.25 GHz grade

set previous_stage floorplan
source [file dirname [file normalize [info script]]]/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Find banks by name and master
proc find_banks {group} {
  lassign $group pattern master_name
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Snap down or up to the macro grid
proc snap {value pitch {direction down}} {
  set steps [expr {$value / $pitch}]
  if {$direction eq "up"} {
    return [expr {ceil($steps - 1e-6) * $pitch}]
  }
  return [expr {floor($steps + 1e-6) * $pitch}]
}

# Place one bank with its lower-left corner at x y
proc place_bank {inst x y orientation} {
  lassign $::macro_grid pitch_x pitch_y
  set x [snap $x $pitch_x]
  set y [snap $y $pitch_y]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s %s at %.3f %.3f %s" [[$inst getMaster] getName] [$inst getName] $x $y $orientation]
}

# Weight banks
# Stacked on the west edge from the north-west corner, mirrored so that the
# pins face east into the hidden and output layers, which take the weights.
# Side by side, the second bank would have its back to the first one's
# logic. The west pins behind the stack reach the core over the banks.
set weights [find_banks $weight_banks]
set bank_height [expr {double([[[lindex $weights 0] getMaster] getHeight]) / $dbu}]
set y [expr {$core_y1 - $bank_height}]
foreach inst $weights {
  place_bank $inst $core_x0 $y MY
  set y [expr {double([[$inst getBBox] yMin]) / $dbu - $bank_height}]
}

# Reorder banks
# Side by side over the out_* pins, facing each other across a channel that
# holds the reorder logic of both. The east bank stands flush with the core
# edge and the west one is mirrored. Each bank's read port lies at the foot
# of its pin edge, next to the output registers in the strip below, and its
# write port at the head, toward the soft output north of it.
set reorders [find_banks $reorder_banks]
set bank_width [expr {double([[[lindex $reorders 0] getMaster] getWidth]) / $dbu}]
set y [expr {$core_y0 + $reorder_strip}]
set x [expr {$core_x1 - $bank_width}]
foreach inst [lreverse $reorders] orientation {R0 MY} {
  place_bank $inst $x $y $orientation
  set x [expr {$x - $reorder_channel - $bank_width}]
}

# Survivor banks
# Two columns of two around a pocket that holds the traceback, against the
# north edge east of the ACS, so that the ACS writes them from the south and
# west. The channel east of them takes the soft output on its way south to
# the reorder banks. The west column is mirrored, so that both columns face
# the pocket. The upper bank of each column stands one grid step above the
# lower one: rd_out[0] lies 0.048 um above a bank's lower edge on M4, and no
# wire onto it keeps the 0.072 um that M4 needs from the obstruction of a
# bank below.
set survivors [find_banks $survivor_banks]
set bank_width [expr {double([[[lindex $survivors 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $survivors 0] getMaster] getHeight]) / $dbu}]
set east_x [snap [expr {$core_x1 - $survivor_east_channel - $bank_width}] [lindex $macro_grid 0]]
set west_x [snap [expr {$east_x - $survivor_pocket - $bank_width}] [lindex $macro_grid 0]]
set base_y [snap [expr {$core_y1 - 2 * $bank_height - [lindex $macro_grid 1]}] [lindex $macro_grid 1]]
foreach inst $survivors column {west west east east} row {0 1 0 1} {
  set y [expr {$base_y + $row * ($bank_height + [lindex $macro_grid 1])}]
  if {$column eq "west"} {
    place_bank $inst $west_x $y MY
  } else {
    place_bank $inst $east_x $y R0
  }
}

# Keep cells out of the halos
foreach inst [concat $weights $survivors $reorders] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  set x0 [expr {max([$box xMin] - $halo, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Cut rows and place taps
# Taps stand 25 um apart, inside the 30 um that ASAP7 allows.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $results/macros.odb
