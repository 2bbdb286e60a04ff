# Timing view of one corner of the 1.25 GHz grade

source [file dirname [file normalize [info script]]]/config.tcl
set results $env(RESULTS)
set stage $env(VIEWS_STAGE)
set views $env(VIEWS)
set scratch $env(VIEWS_SCRATCH)
set corner $env(VIEWS_CORNER)
file mkdir $views $scratch

# Read the libraries of this corner only
# The session holds no other corner, so that none of its delays can reach
# the model.
if {![info exists cell_libs($corner)]} {
  error "views: no libraries for corner $corner"
}
puts "views: $corner corner of $stage"
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}

# Read the layout
read_db $results/$stage.odb

# Set wire values
source $rc_script
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer $clock_wire_layer

# Count routed signal nets
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# Extract or estimate the wires
set spef $views/${design_top}_$corner.spef
file delete $spef
if {$routed} {
  puts "views: extracting $routed routed nets with the kit's rules"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "views: $spef was not written"
  }
  puts "views: wrote $spef ([file size $spef] bytes)"
  read_spef $spef
} else {
  puts "views: $stage has no routed nets, so no SPEF is written at $corner and the model uses placement estimates"
  estimate_parasitics -placement
}

# Copy the functional constraints without port drivers
# The top gives each port its own driver, so that no driver of these
# constraints can enter the model's arcs.
set sdc $scratch/${design_top}_views_$corner.sdc
set source_file [open $project_dir/constraints/$func_sdc_file]
set text [read $source_file]
close $source_file
set copy [open $sdc w]
set dropped 0
foreach line [split $text \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $copy
puts "views: $sdc leaves out $dropped set_driving_cell lines"

# Read the constraints
# Port budgets count from the mean clock arrival only behind a built tree,
# which every stage from the clock tree on has.
set ::clock_tree_built [expr {$stage ni {floorplan macros pins pdn scan gplace stitch dplace}}]
read_sdc $sdc

# Time by the libraries alone
# The views are read by another timer, so the tool's own sign-off margins
# are turned off.
set plain_timing 1
if {[info exists env(PNR_SETUP)] && $env(PNR_SETUP) ne ""} {
  source $env(PNR_SETUP)
}

# Write the model
set lib $views/${design_top}_$corner.lib
file delete $lib
write_timing_model -library_name ${design_top}_$corner $lib
if {![file exists $lib] || [file size $lib] == 0} {
  error "views: $lib was not written"
}
puts "views: wrote $lib ([file size $lib] bytes)"
