# Detailed routing

set previous_stage groute
source [file dirname [file normalize [info script]]]/open_corners.tcl

# Route on the tracks
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $results/droute_drc.rpt \
  -verbose 1

# Count the markers left
set report [open $results/droute_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "droute: $markers router markers left, listed in droute_drc.rpt"

# Check antennas
check_antennas -report_file $results/droute_antenna.rpt

write_db $results/droute.odb
