# Threshold flavor share

source [file dirname [file normalize [info script]]]/../flow/config.tcl

# Sign-off bound on SLVT cells
set slvt_limit 32.0

# Read layout
if {![info exists env(DEF)] || ![file exists $env(DEF)]} {
  puts "vt: no DEF given or found"
  puts "vt: FAIL"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[catch {read_def $env(DEF)} message]} {
  puts "vt: $env(DEF) could not be read: $message"
  puts "vt: FAIL"
  exit 1
}
puts "vt: counting cells of $env(DEF)"

# Count logic cells by flavor
# Fillers and taps carry no logic, so they are left out.
set counts [dict create R 0 L 0 SL 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
    puts "vt: [$inst getName] ([$master getName]) has no known flavor"
    puts "vt: FAIL"
    exit 1
  }
  dict incr counts $flavor
  incr cells
}
if {!$cells} {
  puts "vt: no logic cells found"
  puts "vt: FAIL"
  exit 1
}

# Report
foreach {flavor name} {R RVT L LVT SL SLVT} {
  puts [format "vt: %-5s %6d cells %5.1f%%" $name [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $cells}]]
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $slvt_limit} {
  puts [format "vt: FAIL SLVT share %.1f%% of %d cells is over %.0f%%" $share $cells $slvt_limit]
  exit 1
}
puts [format "vt: PASS SLVT share %.1f%% of %d cells (at most %.0f%%)" $share $cells $slvt_limit]
