# Floorplan of the 2:1 slot

source [file dirname [file normalize [info script]]]/config.tcl
set results $env(RESULTS)

# Read views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}

# Read netlist
read_verilog $results/synth.v
link_design $design_top
read_sdc $project_dir/constraints/$func_sdc_file
if {[info exists env(PNR_SETUP)] && $env(PNR_SETUP) ne ""} {
  source $env(PNR_SETUP)
}

# Measure synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Size the die for the slot
# The die height is a whole number of rows and its width the aspect times
# the height, which must come out on the site grid. The largest such die
# whose area stays within the slot is taken.
set rows [expr {int(floor(sqrt($die_area_max / $die_aspect) / $row_height + 1e-6))}]
while {$rows > 0} {
  set die_height [expr {$rows * $row_height}]
  set die_width [expr {$die_aspect * $die_height}]
  set sites [expr {$die_width / $site_width}]
  if {abs($sites - round($sites)) < 1e-6 && $die_width * $die_height <= $die_area_max + 1e-6} {
    break
  }
  incr rows -1
}
if {$rows <= 0} {
  error "floorplan: no $die_aspect:1 die on the site and row grid within $die_area_max um2"
}
set die_width [expr {round($die_width / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]

# Make rows and tracks
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# Report outline
set report [open $results/floorplan.txt w]
puts $report "cells $cell_count"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_um %.3f x %.3f" $core_width $core_height]
puts $report [format "die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "sized_die_um %.3f x %.3f" $die_width $die_height]
puts $report [format "utilization_pct %.1f" $utilization]
close $report
puts [format "floorplan: %d cells, %.0f um2 of cells and %.0f um2 of macros, core %.3f x %.3f um, %.1f%% utilization" \
  $cell_count $cell_area $macro_area $core_width $core_height $utilization]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2 of at most %.0f), %d rows of %d sites" \
  $die_width $die_height [expr {$die_width * $die_height}] $die_area_max $rows [expr {round($die_width / $site_width)}]]

write_db $results/floorplan.odb
