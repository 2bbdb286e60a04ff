# Placed timing report

set previous_stage dplace
source [file dirname [file normalize [info script]]]/../flow/open.tcl
set report_file $results/timing_place.txt
puts "timing: func mode at SS on placement parasitics, into $report_file"

# Estimate wires from the placement
estimate_parasitics -placement

# Summarize slack by clock
set report [open $report_file w]
puts $report "Placed timing, func mode, SS corner, ideal clocks, placement parasitics"
puts $report ""
foreach clock {clk hclk} {
  set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    puts $report [format "%-6s worst setup slack %8.1f ps" $clock [get_property [lindex $paths 0] slack]]
  }
}
puts $report [format "WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
report_worst_slack -max >> $report_file
report_tns >> $report_file

# Count threshold flavors
set flavors [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
    incr cells
  }
}
set report [open $report_file a]
puts $report ""
dict for {flavor count} $flavors {
  puts $report [format "%-3s %6d cells %5.1f%%" ${flavor}VT $count [expr {100.0 * $count / $cells}]]
}
puts $report ""
close $report

# Report worst paths of each group
foreach {group count} {clk 20 hclk 5 {path delay} 5} {
  set report [open $report_file a]
  puts $report ""
  puts $report "Worst $count paths of group $group, one for each endpoint"
  close $report
  report_checks -path_delay max -path_group $group -group_path_count $count -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $report_file
}

# Path metric loop
set report [open $report_file a]
puts $report ""
puts $report "Path metric loop (u_acs pm_q to pm_q)"
close $report
set loop_registers [get_cells {u_acs.pm_q*}]
report_checks -path_delay max -from $loop_registers -to $loop_registers -fields {fanout cap slew} -digits 1 >> $report_file

# Print the summary
set report [open $report_file]
set count 0
while {[gets $report line] >= 0 && $count < 12} {
  puts "timing: $line"
  incr count
}
close $report

# Hold placed slack to the placement target
# With ideal clocks and placement parasitics, the placed design must come
# within 5% of the period (45 ps). The routed design is held to zero by the
# sign-off's slack check, with the pending list, in CI.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set target -45.0
if {$worst < $target} {
  puts [format "timing: FAIL worst setup slack %.1f ps is below the placement target of %.1f ps" $worst $target]
  exit 1
}
puts [format "timing: PASS worst setup slack %.1f ps (placement target %.1f ps)" $worst $target]
