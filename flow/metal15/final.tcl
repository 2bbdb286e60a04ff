# Final views

set previous_stage fix
set plain_timing 1
source [file dirname [file normalize [info script]]]/open_corners.tcl

# Check the layout
check_placement -verbose
drt::check_drc -output_file $results/final_drc.rpt
set report [open $results/final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "final: $markers router markers, listed in final_drc.rpt"
check_antennas -report_file $results/final_antenna.rpt

# Write the views
# Extraction drops the router's patches, so the views are written first.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Extract and time both modes and corners
# A short in the layout stops the extraction, and with it this stage. The
# views go with it, so that no later step takes a faulty layout for final.
# The reports leave out the flow's sign-off aim.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
  file delete $results/final.def $results/final.v
  error "final: the extraction stopped, so the final views are withdrawn: $message"
}
write_spef $results/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
foreach scene [get_scenes *] {
  set name [get_name $scene]
  report_checks -path_delay max -scenes $name -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $results/final_setup_$name.txt
  report_checks -path_delay min -scenes $name -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $results/final_hold_$name.txt
}
