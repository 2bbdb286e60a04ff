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
}
close $outline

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
