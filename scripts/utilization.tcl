# Core utilization

# Read the flow settings
# FLOW_CONFIG names another settings file. Where it sets
# placed_utilization_max, no layout may exceed that share.
if {[info exists env(FLOW_CONFIG)]} {
  source $env(FLOW_CONFIG)
} else {
  source [file dirname [file normalize [info script]]]/../flow/config.tcl
}
set results $env(RESULTS)

# Read the frozen outline
if {![file exists $results/floorplan.txt]} {
  puts "utilization: no $results/floorplan.txt"
  puts "utilization: FAIL"
  exit 1
}
set outline [open $results/floorplan.txt]
while {[gets $outline line] >= 0} {
  regexp {^core_um ([0-9.]+) x ([0-9.]+)} $line -> core_width core_height
  regexp {^cell_area_um2 ([0-9.]+)$} $line -> start_cell_area
  regexp {^macro_area_um2 ([0-9.]+)$} $line -> start_macro_area
}
close $outline
foreach {name key} {core_width core_um start_cell_area cell_area_um2 start_macro_area macro_area_um2} {
  if {![info exists $name]} {
    puts "utilization: $results/floorplan.txt has no $key line"
    puts "utilization: FAIL"
    exit 1
  }
}

# Report the starting utilization
# This is the area cost of the netlist in the floorplan's core, not bounded.
set start_area [expr {$start_cell_area + $start_macro_area}]
puts [format "utilization: start %.1f%%, %.1f um2 of synthesized cells and %.1f um2 of macros over the %.3f x %.3f um core" \
  [expr {100.0 * $start_area / ($core_width * $core_height)}] $start_cell_area $start_macro_area $core_width $core_height]

# Area of a union of rectangles
# The rectangles are cut into vertical strips at every x edge, and the
# y spans within each strip are merged.
proc union_area {rects} {
  set xs [lsort -integer -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
  set area 0.0
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        set covered [expr {$covered + $y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return $area
}

# Read each layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set failed 0
foreach def $env(DEFS) {
  if {![file exists $def]} {
    puts "utilization: no $def"
    incr failed
    continue
  }
  if {[ord::get_db_block] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  if {[catch {read_def $def} message]} {
    puts "utilization: $def could not be read: $message"
    incr failed
    continue
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Hold the core to the floorplan's
  set width [expr {double([$core dx]) / $dbu}]
  set height [expr {double([$core dy]) / $dbu}]
  if {abs($width - $core_width) > 0.001 || abs($height - $core_height) > 0.001} {
    puts [format "utilization: FAIL %s core %.3f x %.3f um is not the floorplan's %.3f x %.3f um" \
      $def $width $height $core_width $core_height]
    incr failed
  }

  # Sum cells and macros
  # Fillers are left out; taps count, as sign-off counts them.
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [expr {$width * $height}]
  set share [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization: %-40s %6d cells %8.1f um2, macros %7.1f um2, core %8.1f um2, %5.1f%%" \
    [file tail $def] $cells $cell_area $macro_area $core_area $share]

  # Measure the density outside macros and halos
  # The macros' placement blockages are clipped to the core and merged. The
  # macros are added to them, so that a layout without blockages still
  # leaves its macros out.
  set rects {}
  set blockages 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr blockages
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set clipped {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set x0 [expr {max($x0, [$core xMin])}]
    set y0 [expr {max($y0, [$core yMin])}]
    set x1 [expr {min($x1, [$core xMax])}]
    set y1 [expr {min($y1, [$core yMax])}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  set blocked [expr {[union_area $clipped] / $dbu / $dbu}]
  set open_area [expr {$core_area - $blocked}]
  if {$open_area <= 0} {
    puts [format "utilization: FAIL %s leaves no core outside its macros and halos" $def]
    incr failed
    continue
  }
  puts [format "utilization: %s density %.1f%% outside macros and halos, %.1f um2 of cells over %.1f um2 (core less %.1f um2 under %d blockages and the macros)" \
    [file tail $def] [expr {100.0 * $cell_area / $open_area}] $cell_area $open_area $blocked $blockages]
  if {[info exists placed_utilization_max]} {
    set ceiling [expr {100.0 * $placed_utilization_max}]
    if {$share > $ceiling} {
      puts [format "utilization: FAIL %s %.1f%% is over the ceiling of %.1f%%" $def $share $ceiling]
      incr failed
    } else {
      puts [format "utilization: %s %.1f%% is within the ceiling of %.1f%%" $def $share $ceiling]
    }
  }
}
if {$failed} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
