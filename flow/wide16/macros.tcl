# Macro placement of the 2:1 slot

set previous_stage floorplan
source [file dirname [file normalize [info script]]]/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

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
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %s %s at %.3f %.3f %s" [[$inst getMaster] getName] [$inst getName] $x $y $orientation]
}

proc master_size {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

lassign $macro_grid grid_x grid_y

# Weight banks
# Side by side against the north edge, both mirrored so that their pins
# face east into the hidden and output layers. The west bank stands flush
# with the west core edge, and its pins face the channel to the east bank,
# which holds its wrapper and clock gate. Its read data cross the east bank
# on M5 to M7.
set weights [find_banks $weight_banks]
lassign [master_size [lindex $weights 0]] bank_width bank_height
set y [expr {$core_y1 - $bank_height}]
set x $core_x0
foreach inst $weights {
  place_bank $inst $x $y MY
  set x [snap [expr {$x + $bank_width + $weight_channel}] $grid_x up]
}

# Reorder banks
# Side by side over the out_* pins, facing each other across a channel that
# holds the reorder logic of both. The east bank stands flush with the east
# core edge and the west one is mirrored. Each bank's read port lies at the
# foot of its pin edge, next to the output registers in the strip below.
set reorders [find_banks $reorder_banks]
lassign [master_size [lindex $reorders 0]] bank_width bank_height
set y [snap [expr {$core_y0 + $reorder_strip}] $grid_y]
set east_x [expr {$core_x1 - $bank_width}]
set west_x [snap [expr {$east_x - $reorder_channel - $bank_width}] $grid_x]
foreach inst [lreverse $reorders] x [list $east_x $west_x] orientation {R0 MY} {
  place_bank $inst $x $y $orientation
}
set reorder_west_x $west_x

# Survivor banks
# Two columns of two around the traceback pocket, flush with the north
# edge, west of the reorder banks and east of the ACS, which writes them
# from the south and west. The west column is mirrored, so that both
# columns face the pocket. rd_out[0] lies 0.048 um above a bank's lower
# edge on M4, so the upper bank of each column keeps a gap above the lower
# one for the wire onto it.
set survivors [find_banks $survivor_banks]
lassign [master_size [lindex $survivors 0]] bank_width bank_height
set east_x [snap [expr {$reorder_west_x - $survivor_reorder_channel - $bank_width}] $grid_x]
set west_x [snap [expr {$east_x - $survivor_pocket - $bank_width}] $grid_x]
set upper_y [expr {$core_y1 - $bank_height}]
set lower_y [snap [expr {$upper_y - $survivor_stack_gap - $bank_height}] $grid_y]
foreach inst $survivors column {west west east east} y [list $lower_y $upper_y $lower_y $upper_y] {
  if {$column eq "west"} {
    place_bank $inst $west_x $y MY
  } else {
    place_bank $inst $east_x $y R0
  }
}

# Find the side that holds a macro's pins
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set edges [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  lindex [lsort -stride 2 -index 1 -real $edges] 0
}

# Keep cells out of the halos
# The pin side gets the full halo and every other side the back halo, both
# clipped to the core. The gap inside a survivor column is blocked whole,
# since no cell placed there could be reached.
set halo_boxes {}
set halo_file [open $results/halos.txt w]
foreach inst [concat $weights $survivors $reorders] {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set halos {}
  foreach edge {west south east north} {
    lappend halos [expr {round(($edge eq $side ? $macro_halo : $macro_back_halo) * $dbu)}]
  }
  lassign $halos west south east north
  set x0 [expr {max([$box xMin] - $west, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $south, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $east, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $north, [$core yMax])}]
  if {$inst in $survivors && [$box yMax] == [$core yMax]} {
    set y0 [expr {min($y0, [$box yMin] - round($survivor_stack_gap * $dbu))}]
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  lappend halo_boxes [list $x0 $y0 $x1 $y1]
  puts $halo_file [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] $side \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  puts [format "macros: %s pins %s, blockage %.3f %.3f %.3f %.3f" [$inst getName] $side \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
close $halo_file

# Cut the rows at the halos
# The tap stage cuts rows with one halo for every side, so the rows are cut
# here at each macro's own halos first. Each row end then gets its end cap
# outside the blockage.
set site_dbu [[[lindex [$block getRows] 0] getSite] getWidth]
foreach box $halo_boxes {
  lassign $box x0 y0 x1 y1
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set row_x0 [$row_box xMin]
    set row_x1 [$row_box xMax]
    set row_y [$row_box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr {($x0 - $row_x0) / $site_dbu}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $left_sites $site_dbu
    }
    set right_x [expr {$row_x0 + (($x1 - $row_x0 + $site_dbu - 1) / $site_dbu) * $site_dbu}]
    set right_sites [expr {($row_x1 - $right_x) / $site_dbu}]
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_dbu
    }
  }
}
puts "macros: [llength [$block getRows]] row segments after the cut"

# Place taps and end caps
# Taps stand 25 um apart, inside the 30 um that ASAP7 allows.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0 -halo_width_y 0

write_db $results/macros.odb
