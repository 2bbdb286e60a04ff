# Stage set-up in both modes and corners

source [file dirname [file normalize [info script]]]/config.tcl
set results $env(RESULTS)

# Read timing views
# The fakeram views are typical only, so both corners take the same file.
foreach lib [concat $cell_libs(SS) $cell_libs(FF) $macro_libs] {
  read_liberty $lib
}

# Read previous stage
read_db $results/$previous_stage.odb

# Read constraints of both modes
# Behind a built tree the port budgets count from the mean clock arrival at
# the registers, which the constraints find only with ::clock_tree_built set.
if {![info exists clock_tree_built]} {
  set clock_tree_built 1
}
set ::clock_tree_built $clock_tree_built
foreach {mode sdc} $mode_sdc_files {
  read_sdc -mode $mode $project_dir/constraints/$sdc
}

# Time each mode at SS and FF
# Repairs then see setup and hold in the functional and the shift mode at
# once, and hold of the scan inputs exists only in the shift mode.
foreach {mode sdc} $mode_sdc_files {
  foreach corner $timing_corners {
    define_scene ${mode}_$corner -mode $mode -liberty [concat $cell_libs($corner) $macro_libs]
  }
}

# Set wire values
# The platform leaves M8 and M9 without a resistance, which stops the drop
# analysis. The values are those of the kit's extraction rules.
source $rc_script
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_dont_use $pnr_dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on their layer
# The platform prices clock wires at 51 ohm/um, as on the lowest layers, but
# the tree's wires run on M5 and above at about 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer

# Apply tool settings
if {[info exists env(PNR_SETUP)] && $env(PNR_SETUP) ne ""} {
  source $env(PNR_SETUP)
}
