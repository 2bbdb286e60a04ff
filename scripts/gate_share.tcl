# Clock gate share

source [file dirname [file normalize [info script]]]/../flow/config.tcl

# Read the registers that may stay ungated
# Each line holds a group name, where * stands for any text, a tab and the
# reason. A group is a register without its bit indices.
if {[info exists env(UNGATED)]} {
  set ungated_file $env(UNGATED)
} else {
  set ungated_file $project_dir/scripts/ungated_registers.tsv
}
if {[catch {open $ungated_file} channel]} {
  puts "gates: $ungated_file could not be read: $channel"
  puts "gates: FAIL"
  exit 1
}
set allowed {}
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set fields [split $line "\t"]
  if {[llength $fields] != 2 || [string trim [lindex $fields 0]] eq "" || [string trim [lindex $fields 1]] eq ""} {
    puts "gates: $ungated_file line $line_number is not a group and a reason: $line"
    puts "gates: FAIL"
    exit 1
  }
  lassign $fields pattern reason
  set expression [string map {\\* .*} [regsub -all {[][\\.^$+?(){}|*]} $pattern {\\&}]]
  lappend allowed [list $pattern "^$expression\$" $reason $line_number]
}
close $channel
puts "gates: [llength $allowed] groups may stay ungated, from $ungated_file"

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

# Find a net that a tie cell drives
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Count flip-flops by clock and gating
# An ungated flip-flop counts towards its group, the instance name without
# escapes, cell suffix and bit indices. A spare flip-flop whose clock is
# tied off is left out. One on a live clock is counted as usual and fails
# the check, because a spare must not load the clock tree.
set totals [dict create]
set gated [dict create]
set ungated_groups [dict create]
set lost {}
set spares_left_out 0
set live_spares {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {[string match spare_* [$inst getName]]} {
    if {[tie_net $clock_net]} {
      incr spares_left_out
      continue
    }
    lappend live_spares [list [$inst getName] [expr {$clock_net eq "NULL" ? "no net" : [$clock_net getName]}]]
  }
  lassign [clock_source $clock_net] port gates
  if {$port eq ""} {
    lappend lost [$inst getName]
    continue
  }
  dict incr totals $port
  if {$gates} {
    dict incr gated $port
  } else {
    set group [lindex [split [string map {\\ {}} [$inst getName]] \$] 0]
    regsub {(\[[0-9]+\])+$} $group {} group
    dict incr ungated_groups $group
  }
}
puts "gates: $spares_left_out spare flip-flops with CLK on a tie net left out"
if {[llength $lost]} {
  puts "gates: FAIL [llength $lost] flip-flops reach no clock port: [join [lrange $lost 0 4] {, }]"
  exit 1
}
if {![dict size $totals]} {
  puts "gates: FAIL no flip-flops found"
  exit 1
}

# Report the share of each clock
set all 0
set all_gated 0
dict for {port count} $totals {
  set behind [expr {[dict exists $gated $port] ? [dict get $gated $port] : 0}]
  puts [format "gates: %-5s %6d flip-flops, %6d behind clock gates (%.1f%%)" $port $count $behind [expr {100.0 * $behind / $count}]]
  incr all $count
  incr all_gated $behind
}

# Hold the ungated groups against the list
set used [dict create]
set unlisted 0
foreach {group count} [lsort -stride 2 -index 0 [dict get $ungated_groups]] {
  set match ""
  foreach entry $allowed {
    if {[regexp [lindex $entry 1] $group]} {
      set match $entry
      break
    }
  }
  if {$match eq ""} {
    puts [format "gates: FAIL    %-40s %5d  not in the list" $group $count]
    incr unlisted
  } else {
    puts [format "gates: ungated %-40s %5d  %s" $group $count [lindex $match 2]]
    dict set used [lindex $match 3] 1
  }
}
set unmatched 0
foreach entry $allowed {
  lassign $entry pattern expression reason line_number
  if {![dict exists $used $line_number]} {
    puts "gates: FAIL $ungated_file line $line_number, $pattern, matches no ungated flip-flop"
    incr unmatched
  }
}

# Fail spare flip-flops on a live clock
foreach spare $live_spares {
  lassign $spare name net
  puts "gates: FAIL spare flip-flop $name has CLK on $net, not on a tie net"
}

# Give the verdict
set share [format "%d of %d flip-flops (%.1f%%) are behind clock gates" $all_gated $all [expr {100.0 * $all_gated / $all}]]
if {$unlisted || $unmatched || [llength $live_spares]} {
  set spare_note [expr {[llength $live_spares] ? ", and [llength $live_spares] spare flip-flops on a live clock" : ""}]
  puts "gates: FAIL $share, with $unlisted ungated groups not in the list and $unmatched listed groups that match nothing$spare_note"
  exit 1
}
puts "gates: PASS $share, and every ungated group is in the list"
