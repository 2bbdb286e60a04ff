# Floorplan of the 1.25 GHz grade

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

# Size the die for the starting utilization
# The die is 1.6:1 and the core lies the margin inside it on every side, so
# the die height solves (aspect h - 2 margin)(h - 2 margin) = core area. The
# height is rounded up to whole rows and the width to whole sites, so the
# utilization comes out just under the target.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set sum [expr {2 * $core_margin * ($die_aspect + 1)}]
set product [expr {4 * $core_margin * $core_margin - $core_area}]
set height [expr {($sum + sqrt($sum * $sum - 4 * $die_aspect * $product)) / (2 * $die_aspect)}]
set sized_height [expr {ceil($height / $row_height - 1e-6) * $row_height}]
set sized_width [expr {ceil($die_aspect * $sized_height / $site_width - 1e-6) * $site_width}]

# Keep the frozen outline
if {[info exists frozen_die]} {
  lassign $frozen_die die_width die_height
} else {
  set die_width $sized_width
  set die_height $sized_height
}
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
puts $report [format "sized_die_um %.3f x %.3f" $sized_width $sized_height]
puts $report [format "utilization_pct %.1f" $utilization]
close $report
puts [format "floorplan: %d cells, %.0f um2 of cells and %.0f um2 of macros, core %.3f x %.3f um, %.1f%% utilization" \
  $cell_count $cell_area $macro_area $core_width $core_height $utilization]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2), sized for this netlist %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] $sized_width $sized_height]

write_db $results/floorplan.odb
