# Threshold recovery

set previous_stage droute
source [file dirname [file normalize [info script]]]/open_corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# Count logic cells by flavor
proc flavor_counts {block} {
  set counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    }
  }
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  set shares {}
  foreach {flavor name} {R RVT L LVT SL SLVT} {
    lappend shares [format "%s %d (%.1f%%)" $name [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $cells}]]
  }
  return [join $shares ", "]
}

# Count broken limits
proc limit_violations {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Give cells new masters
proc swap_masters {swaps} {
  foreach swap $swaps {
    lassign $swap inst master
    $inst swapMaster $master
  }
}

# Find the worst setup slack through a cell
proc cell_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_max]
    if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Extract the routed wires
# A master of another flavor has the same footprint and pins, so every wire
# stays, and this extraction holds for the whole stage.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# Set the floors
# Setup must keep the repair margin and hold its own, each with the
# settling allowance on top, unless a slack is already under that, which
# then becomes the floor. No slew, load or fan-out limit may break.
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set setup_floor [expr {min($setup_before, $setup_margin + $recovery_settling)}]
set hold_floor [expr {min($hold_before, $hold_margin + $recovery_settling)}]
set limits_before [limit_violations]
puts [format "recover: before, worst setup slack %.1f ps, hold %.1f ps, %d broken limits" \
  $setup_before $hold_before $limits_before]
puts "recover: before, [flavor_counts $block]"
puts [format "recover: floors of %.1f ps for setup and %.1f ps for hold" $setup_floor $hold_floor]

set swap_file [open $results/recover_swaps.txt w]
set started [clock milliseconds]

# Swap one flavor step at a time
foreach {from to} $recovery_steps {

  # Gather the cells of the flavor
  # Cells that drive a clock net are left alone, since a slower one would
  # move the clock arrival at its registers. Registers and clock gates are
  # left alone too, because their clock pins load the balanced tree and
  # another flavor changes that load.
  set candidates {}
  set clock_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isSequential] || [$inst isDoNotTouch]
        || ![regexp "^(.*)_ASAP7_75t_${from}\$" [$master getName] -> base]} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_$to]
    if {$twin eq "NULL"} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      incr clock_cells
      continue
    }
    set slack [cell_slack $inst]
    if {$slack ne "" && $slack >= $setup_floor + $recovery_guard} {
      lappend candidates [list $slack $inst $master $twin]
    }
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "recover: $from to $to, [llength $candidates] cells with slack to try, $clock_cells clock cells kept"

  # Swap in batches, most slack first
  # A batch that breaks a floor is taken back and split in two, down to
  # single cells. Slack is read again just before each batch, since the
  # batches before it took some. The timer can settle up to about 1 ps
  # apart for the same masters, depending on the swaps tried before, so the
  # worst slack can stand under a floor after a batch is taken back. A batch
  # may then only not lower it further, and the step stops once the slack
  # stands more than the settling allowance under the floor.
  set batches {}
  for {set first 0} {$first < [llength $candidates]} {incr first $recovery_batch} {
    lappend batches [lmap entry [lrange $candidates $first [expr {$first + $recovery_batch - 1}]] {lrange $entry 1 3}]
  }
  set swapped 0
  set kept 0
  set checks 0
  while {[llength $batches]} {
    set batch {}
    foreach cell [lindex $batches 0] {
      set slack [cell_slack [lindex $cell 0]]
      if {$slack ne "" && $slack >= $setup_floor + $recovery_guard} {
        lappend batch $cell
      } else {
        incr kept
      }
    }
    set batches [lrange $batches 1 end]
    if {![llength $batch]} {
      continue
    }
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    if {$setup < $setup_floor - $recovery_settling || $hold < $hold_floor - $recovery_settling} {
      puts [format "recover: %s to %s stops, worst setup slack %.1f ps and hold %.1f ps settled under the floors" \
        $from $to $setup $hold]
      break
    }
    swap_masters [lmap cell $batch {list [lindex $cell 0] [lindex $cell 2]}]
    incr checks
    if {$checks % 25 == 0} {
      puts "recover: $from to $to, $checks checks, $swapped swapped, $kept kept, [llength $batches] batches left"
    }
    set setup_after [worst_slack -max]
    set hold_after [worst_slack -min]
    if {$setup_after >= min($setup_floor, $setup) && $hold_after >= min($hold_floor, $hold)
        && [limit_violations] <= $limits_before} {
      incr swapped [llength $batch]
      foreach cell $batch {
        lassign $cell inst master twin
        puts $swap_file "[$inst getName] [$master getName] [$twin getName]"
      }
      continue
    }
    swap_masters [lmap cell $batch {list [lindex $cell 0] [lindex $cell 1]}]
    if {[llength $batch] == 1} {
      incr kept
      continue
    }
    set half [expr {[llength $batch] / 2}]
    set batches [linsert $batches 0 [lrange $batch 0 [expr {$half - 1}]] [lrange $batch $half end]]
  }
  puts [format "recover: %s to %s, %d cells swapped, %d kept, %d timing checks, worst setup slack %.1f ps, hold %.1f ps" \
    $from $to $swapped $kept $checks [worst_slack -max] [worst_slack -min]]
  puts "recover: [flavor_counts $block]"
}
close $swap_file
puts [format "recover: swaps took %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]

# Report timing
puts [format "recover: after, worst setup slack %.1f ps, hold %.1f ps, %d broken limits" \
  [worst_slack -max] [worst_slack -min] [limit_violations]]
foreach scene [get_scenes *] {
  set name [get_name $scene]
  puts [format "recover: %-8s setup %7.1f ps, hold %6.1f ps" $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
}
report_tns

write_db $results/recover.odb
