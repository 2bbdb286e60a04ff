# Clock gate share

source [file dirname [file normalize [info script]]]/../flow/config.tcl

# Read layout
if {![info exists env(DEF)] || ![file exists $env(DEF)]} {
  puts "gates: no DEF given or found"
  puts "gates: FAIL"
  exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[catch {read_def $env(DEF)} message]} {
  puts "gates: $env(DEF) could not be read: $message"
  puts "gates: FAIL"
  exit 1
}
puts "gates: tracing the clock pins of $env(DEF)"

# Trace a clock pin back to its port
# Returns the port and the number of clock gates passed, or an empty port
# where the path meets a cell that no clock passes.
proc clock_source {net} {
  set gates 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gates]
}

# Count flip-flops by clock and gating
set totals [dict create]
set gated [dict create]
set lost {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] port gates
  if {$port eq ""} {
    lappend lost [$inst getName]
    continue
  }
  dict incr totals $port
  if {$gates} {
    dict incr gated $port
  }
}
if {[llength $lost]} {
  puts "gates: FAIL [llength $lost] flip-flops reach no clock port: [join [lrange $lost 0 4] {, }]"
  exit 1
}
if {![dict size $totals]} {
  puts "gates: FAIL no flip-flops found"
  exit 1
}

# Report
set all 0
set all_gated 0
dict for {port count} $totals {
  set behind [expr {[dict exists $gated $port] ? [dict get $gated $port] : 0}]
  puts [format "gates: %-5s %6d flip-flops, %6d behind clock gates (%.1f%%)" $port $count $behind [expr {100.0 * $behind / $count}]]
  incr all $count
  incr all_gated $behind
}
puts [format "gates: PASS %d of %d flip-flops (%.1f%%) are behind clock gates" $all_gated $all [expr {100.0 * $all_gated / $all}]]
