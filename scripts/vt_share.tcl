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

# SLVT share of a loop cone
# With CONE set to a register pattern, the fan-in of those registers is
# followed back through logic to other registers, clock gates, macros and
# ports, as the loop cone check traces it. The share counts the matching
# registers and the logic in between, without the cells where the trace
# stops.
if {[info exists env(CONE)]} {
  set pattern $env(CONE)
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend queue $inst
    }
  }
  set registers [llength $queue]
  if {!$registers} {
    puts "vt: no register matches $pattern"
    puts "vt: FAIL"
    exit 1
  }
  set cone [dict create]
  set nets [dict create]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $cone $name] || [$master isBlock] || ([$master isSequential] && ![string match $pattern $name])} {
      continue
    }
    dict set cone $name [$master getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [dict exists $nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] 1
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend queue [$other getInst]
        }
      }
    }
  }
  set slvt [llength [lsearch -all [dict values $cone] *_SL]]
  puts [format "vt: fan-in cone of %s, %d registers and %d other cells, %d SLVT (%.1f%%)" $pattern $registers \
    [expr {[dict size $cone] - $registers}] $slvt [expr {100.0 * $slvt / [dict size $cone]}]]
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
if {$share > $slvt_limit} {
  puts [format "vt: FAIL SLVT share %.1f%% of %d cells is over %.0f%%" $share $cells $slvt_limit]
  exit 1
}
puts [format "vt: PASS SLVT share %.1f%% of %d cells (at most %.0f%%)" $share $cells $slvt_limit]
