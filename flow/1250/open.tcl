# Stage set-up of the 1.25 GHz grade

source [file dirname [file normalize [info script]]]/config.tcl
set results $env(RESULTS)

# Read timing views
foreach lib [concat $cell_libs(SS) $macro_libs] {
  read_liberty $lib
}

# Read previous stage
read_db $results/$previous_stage.odb
read_sdc $project_dir/constraints/$func_sdc_file
source $rc_script
set_dont_use $pnr_dont_use_cells

# Give the power layers a resistance
# The platform leaves M8 and M9 without one, which stops the drop analysis.
# The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_routing_layers -signal $signal_layers -clock $clock_layers

# Apply tool settings
if {[info exists env(PNR_SETUP)] && $env(PNR_SETUP) ne ""} {
  source $env(PNR_SETUP)
}
