# Spare cells

set previous_stage cts
source [file dirname [file normalize [info script]]]/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Note where every cell stands
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "spares: [dict size $before] cells in the clock tree database"

# Box tests
proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Gather the halos
# The macro stage put a placement blockage over each macro and its halo.
set halos {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend halos [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "spares: [llength $halos] macro halos"

# Gather the pins by edge and prefix
set keepout [expr {round($spare_pin_keepout * $dbu)}]
set die [$block getDieArea]
set keepouts {}
set pin_groups [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [$bpin getBBox]
  lappend keepouts [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
    [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edges [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $edges] 0]
  set prefix other
  regexp {^(in|out|ahb|scan)_} [$bterm getName] -> prefix
  set along [expr {$edge in {west east} ? $y : $x}]
  dict lappend pin_groups "$edge $prefix" [list $along $bterm]
}

# Find the place of a pin's port buffer
# The cell on the pin's net that stands nearest to the pin is its buffer.
# A pin that no cell reads gives the core's edge beside it.
proc port_buffer_place {bterm core} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set best [list [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]]
  set best_distance -1
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $x $y]
      set best_distance $distance
    }
  }
  return $best
}

# Grid clusters
# The core is cut into cells of about the grid pitch. A cluster goes to
# each cell whose centre lies outside every halo and pin keep-out.
set pitch [expr {$spare_grid_pitch * $dbu}]
set columns [expr {max(1, round([$core dx] / $pitch))}]
set rows [expr {max(1, round([$core dy] / $pitch))}]
set targets {}
set skipped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
    set blocked 0
    foreach box [concat $halos $keepouts] {
      if {[inside $x $y $box]} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      incr skipped
      continue
    }
    lappend targets [list [format g%02d [expr {[llength $targets]}]] $x $y "grid $column $row"]
  }
}
puts "spares: $columns by $rows grid, [expr {$columns * $rows - $skipped}] clusters, $skipped cells on macros"

# Pin-group clusters
# Each group's pins are taken in order along the edge and split into runs
# of about sixteen. The cluster aims at the middle of the run's port buffers.
set pin_clusters 0
foreach key [lsort [dict keys $pin_groups]] {
  set pins [lsort -integer -index 0 [dict get $pin_groups $key]]
  set count [llength $pins]
  set clusters [expr {max(1, round(double($count) / $spare_pins_per_cluster))}]
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set first [expr {$cluster * $count / $clusters}]
    set last [expr {($cluster + 1) * $count / $clusters - 1}]
    set sum_x 0
    set sum_y 0
    foreach pin [lrange $pins $first $last] {
      lassign [port_buffer_place [lindex $pin 1] $core] x y
      incr sum_x $x
      incr sum_y $y
    }
    set run [expr {$last - $first + 1}]
    set name [format p%02d $pin_clusters]
    lappend targets [list $name [expr {$sum_x / $run}] [expr {$sum_y / $run}] \
      "[lindex $key 0] edge, $run [lindex $key 1] pins from [[lindex $pins $first 1] getName]"]
    incr pin_clusters
  }
  puts "spares: $count pins on the [lindex $key 0] edge with prefix [lindex $key 1], $clusters clusters"
}

# Build the clusters
# Every input goes to the cluster's tie-low cell and every output stays
# open, so no spare switches. The flip-flop's clock and data are tied low
# too, which keeps it off the clock tree and out of the chains.
set spares {}
foreach target $targets {
  lassign $target cluster x y
  set tie_net [odb::dbNet_create $block spare_${cluster}_tie_low]
  foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
    $inst setLocation $x $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
    lappend spares $inst
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tielo" && [$mterm getIoType] eq "OUTPUT"} {
        $iterm connect $tie_net
      } elseif {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $tie_net
      }
    }
  }
}
puts "spares: [llength $targets] clusters, [llength $spares] cells"

# Hold every other cell in place
set locked 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}

# Keep the spares out of the pin keep-outs
# Hard blockages stand over the keep-outs while the spares are placed.
set temporary {}
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  set x0 [expr {max($x0, [$core xMin])}]
  set y0 [expr {max($y0, [$core yMin])}]
  set x1 [expr {min($x1, [$core xMax])}]
  set y1 [expr {min($y1, [$core yMax])}]
  if {$x0 < $x1 && $y0 < $y1} {
    lappend temporary [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  }
}

# Place the spares at free sites
detailed_placement
foreach blockage $temporary {
  odb::dbBlockage_destroy $blockage
}
check_placement -verbose

# Release the others and fix the spares
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  } elseif {[$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $before $name] 3] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Check that no other cell moved
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  }
  if {![dict exists $before $name]} {
    puts "spares: [$inst getName] is new"
    incr moved
    continue
  }
  if {[lrange [dict get $before $name] 0 3] ne [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]} {
    puts "spares: $name moved from [dict get $before $name]"
    incr moved
  }
}
puts "spares: $moved of [dict size $before] cells moved against the clock tree database"
if {$moved} {
  error "spares: the spare stage must move no cell"
}

# Check the halos and keep-outs and report each cluster
set misses 0
set report [open $results/spares.txt w]
puts $report "# cluster  target x y (um)  centre x y (um)  spread (um)  place"
foreach target $targets {
  lassign $target cluster x y place
  set xs {}
  set ys {}
  foreach {kind master_name} $spare_cells {
    set inst [$block findInst spare_${cluster}_$kind]
    set box [$inst getBBox]
    set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach area [concat $halos $keepouts] {
      if {[overlaps $bounds $area]} {
        puts "spares: [$inst getName] enters a halo or a pin keep-out"
        incr misses
      }
    }
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set spread 0.0
  foreach cell_x $xs cell_y $ys {
    set spread [expr {max($spread, hypot($cell_x - $centre_x, $cell_y - $centre_y))}]
  }
  puts $report [format "%-4s %7.2f %6.2f  %7.2f %6.2f  %5.2f  %s" $cluster [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $centre_x $centre_y $spread $place]
}
close $report
puts "spares: $misses spares in a halo or a pin keep-out, clusters listed in spares.txt"
if {$misses} {
  error "spares: spares must stay out of the halos and the pin keep-outs"
}
report_design_area

write_db $results/spares.odb
write_def $results/spares.def
