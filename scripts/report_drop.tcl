# Static drop estimate

set previous_stage dplace
source [file dirname [file normalize [info script]]]/../flow/open.tcl

# Read macro powers from the limits
set macro_power [dict create]
set limits [open $project_dir/signoff/tellurite_det.limits.toml]
while {[gets $limits line] >= 0} {
  if {[regexp {^macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> macro milliwatts]} {
    dict set macro_power $macro [expr {$milliwatts * 1e-3}]
  }
}
close $limits
puts "drop: macro powers from the limits: $macro_power"

# Set powers
# Cells take the timer's power at the default activity, and each macro the
# power that the limits assume.
estimate_parasitics -placement
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}
report_power

# Analyze each rail fed over its M9 straps
analyze_power_grid -net VDD -source_type STRAPS
analyze_power_grid -net VSS -source_type STRAPS
