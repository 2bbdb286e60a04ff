# Pin placement

set previous_stage macros
source [file dirname [file normalize [info script]]]/open.tcl
source $flow_dir/pin_order.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Snap to a track of the pin layer
# M5 and M4 tracks both start at 0.012 um with a 0.048 um pitch.
proc on_track {value} {
  expr {0.012 + round(($value - 0.012) / 0.048) * 0.048}
}

# South edge
foreach {group first last names} $south_groups {
  set count [llength $names]
  set step [expr {($last - $first) * $core_width / max($count - 1, 1)}]
  set x [expr {$core_x0 + $first * $core_width}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list [on_track $x] 0] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  puts "pins: $count $group pins on the south edge"
}

# West edge
foreach {group first last names} $west_groups {
  set count [llength $names]
  set step [expr {($last - $first) * $core_height / max($count - 1, 1)}]
  set y [expr {$core_y0 + $first * $core_height}]
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_horizontal -location [list 0 [on_track $y]] -force_to_die_boundary
    set y [expr {$y + $step}]
  }
  puts "pins: $count $group pins on the west edge"
}

# Check that every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] is not in the pin order"
    incr unplaced
  }
}
if {$unplaced} {
  error "pins: $unplaced ports without a place"
}

write_db $results/pins.odb
