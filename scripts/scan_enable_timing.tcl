# Scan enable to scan_out report

# Read the flow settings
set flow_config [file normalize $env(FLOW_CONFIG)]
source $flow_config
set results $env(RESULTS)
set corner $env(ENABLE_CORNER)
set report_file $env(ENABLE_OUT)
set chains $scan_chain_count

# Read one corner in the shift mode
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/[dict get $mode_sdc_files shift]
set_propagated_clock [all_clocks]
source $rc_script
read_spef $results/final.spef
set ::plain_timing 1
if {[info exists env(PNR_SETUP)] && $env(PNR_SETUP) ne ""} {
  source $env(PNR_SETUP)
}
puts "scan enable timing: final.odb at $corner in the shift mode, extracted wires"

# Time scan_en as a signal
# The shift constraints hold scan_en at 1, so no path starts there. Here
# the case is lifted and scan_en gets the scan ports' 2 ns on the clock of
# each chain, so that its rise after capture is timed through its tree and
# the spare gate to every scan_out bit.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$clk_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
set_input_delay {*}$hclk_outside -max 2000 [get_ports scan_en] -add_delay
set_input_delay {*}$hclk_outside -min 0 [get_ports scan_en] -add_delay

# Report every scan_out bit
set path_delay [expr {$corner eq "SS" ? "max" : "min"}]
set report [open $report_file w]
puts $report "# scan_en to scan_out in the shift mode at $corner, [expr {$path_delay eq "max" ? "setup" : "hold"}] slack (ps)"
set worst ""
set timed 0
set misses {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [get_ports "scan_out\[$chain\]"]
  set ends [find_timing_paths -from [get_ports scan_en] -to $port -path_delay $path_delay -group_path_count 1]
  if {![llength $ends]} {
    lappend misses "scan_out\[$chain\] has no path from scan_en"
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  set arrival [get_property $end arrival]
  set required [get_property $end required]
  puts $report [format "scan_out\[%d\]  arrival %8.1f  required %8.1f  slack %8.1f" $chain $arrival $required $slack]
  incr timed
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    lappend misses [format "scan_out\[%d\] misses by %.1f ps" $chain [expr {-$slack}]]
  }
}
close $report

# Verdict
foreach miss $misses {
  puts "scan enable timing: $miss"
}
if {$timed != $chains || [llength $misses]} {
  puts "scan enable timing: FAIL, $timed of $chains scan_out bits timed from scan_en, [llength $misses] misses"
  exit 1
}
puts [format "scan enable timing: PASS, %d scan_out bits timed from scan_en at %s, worst %s slack %.1f ps" \
  $timed $corner [expr {$path_delay eq "max" ? "setup" : "hold"}] $worst]
