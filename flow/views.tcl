# Hand-off views

source [file dirname [file normalize [info script]]]/config.tcl
set results $env(RESULTS)
set stage $env(VIEWS_STAGE)
set views $env(VIEWS)
file mkdir $views

# Stop on a view that was not written
proc check_written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "views: $path was not written"
  }
  puts "views: wrote $path ([file size $path] bytes)"
}

# Read the layout
puts "views: reading $results/$stage.odb"
read_db $results/$stage.odb

# Write the abstract
# Every layer that the block uses is blocked over the whole die, so the top
# does not route across the block.
set lef $views/$design_top.lef
write_abstract_lef -bloat_occupied_layers $lef
check_written $lef

# Write the netlist
set netlist $views/$design_top.v
write_verilog $netlist
check_written $netlist

# Copy the constraints of both modes
foreach {mode sdc} $mode_sdc_files {
  file copy -force $project_dir/constraints/$sdc $views/$sdc
  check_written $views/$sdc
}

# Copy the layout
# Only a stage that has its own GDS gets a copy, so that the GDS in the
# views never belongs to another stage than the rest.
set gds $views/$design_top.gds
file delete $gds
if {[file exists $results/$stage.gds]} {
  file copy $results/$stage.gds $gds
  check_written $gds
} else {
  puts "views: no $stage.gds, so the views hold no GDS"
}
