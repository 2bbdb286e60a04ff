# Release 1.1 functional ECO

set flow_dir [file dirname [file normalize [info script]]]
set start_results $env(RESULTS)
set eco_results $env(ECO_RESULTS)
file mkdir $eco_results

# Pick the stage to start from
# A rerun can start from the database that an earlier run saved after
# placement, repair or routing.
set start_from [expr {[info exists env(ECO_FROM)] ? $env(ECO_FROM) : "netlist"}]
set stages {netlist repair route final}
if {[lsearch $stages $start_from] < 0} {
  error "eco11: ECO_FROM is $start_from, not one of $stages"
}
set saved_stage [dict get {netlist "" repair eco_place route eco_repair final eco_route} $start_from]
if {$saved_stage eq ""} {
  set previous_stage final
} else {
  set previous_stage $saved_stage
  set env(RESULTS) $eco_results
}
source $flow_dir/open_corners.tcl
set results $start_results
puts "eco11: starting at the $start_from stage"

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer
set loop_registers {u_acs.pm_q*}

# Pins of every net, by instance and pin name
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend members "port:[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# Take the wires off every net whose pins changed
proc clear_changed_wires {block before} {
  set cleared 0
  dict for {name members} [net_pins $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $members} {
      continue
    }
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

# Legalize the cells that are not locked
# Every other cell is locked around the legalization and gets its own
# status back afterwards, so that no start cell moves.
proc legalize_new {block fixed_names} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $fixed_names [$inst getName]]} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  check_placement -verbose
}

# Find the nets that feed the path metric registers
# The walk goes back from every input of the loop registers through logic
# to registers, gates, macros and ports, as the loop cone check does.
proc loop_cone_nets {block pattern} {
  set nets [dict create]
  set queue {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend queue $inst
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    if {[[$inst getMaster] isSequential] && ![string match $pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [dict exists $nets [$net getName]]} {
        continue
      }
      dict set nets [$net getName] $net
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend queue [$other getInst]
        }
      }
    }
  }
  return [dict values $nets]
}

# Keep start cells and the loop cone out of reach
# Start cells are locked and under dont_touch, and so are the nets that feed
# the path metric registers and every net that joins start cells alone, so
# that placement and repairs move, size and buffer the new logic and no
# more. Without that, repairs buffered unchanged start paths that the
# global route estimate reads a few ps late, 400 buffers in one trial.
# release_start gives back what hold_start took.
proc hold_start {block start_logic} {
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_logic [$inst getName]]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
    }
  }
  set nets [loop_cone_nets $block $::loop_registers]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set start_only 1
    foreach iterm [$net getITerms] {
      if {![dict exists $start_logic [[$iterm getInst] getName]]} {
        set start_only 0
        break
      }
    }
    if {$start_only} {
      lappend nets $net
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  return [list $held $nets]
}

proc release_start {held} {
  lassign $held insts cone
  foreach {inst status} $insts {
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
  }
  foreach net $cone {
    $net setDoNotTouch 0
  }
}

# Trace a net back to the clock gate or port above it
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      return [list gate $driver]
    } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Find the leaf nets below a net
# A leaf net drives clock pins of start registers or gates, or their scan
# enables. Buffers and inverters are passed, and each leaf keeps the
# count of inverters above it. Leaves with a load in the ACS are left out,
# so that nothing new hangs on the nets of the path metric registers.
proc leaf_nets {net pin_names} {
  global start_insts
  set leaves {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue end] net inversions
    set queue [lrange $queue 0 end-1]
    set sinks {}
    set protected 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match u_acs.* [$inst getName]]} {
        set protected 1
      }
      if {[regexp {^(BUF|HB)} $master] && [dict exists $start_insts [$inst getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master] && [dict exists $start_insts [$inst getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {1 - $inversions}]]
      } elseif {[[$iterm getMTerm] getName] in $pin_names && [dict exists $start_insts [$inst getName]]
                && ![[$inst getMaster] isBlock]} {
        lappend sinks $inst
      }
    }
    if {[llength $sinks] && !$protected} {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $sinks {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lappend leaves [list $net [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}] $inversions]
    }
  }
  return $leaves
}

# Pick the leaf nearest an instance
proc nearest_leaf {inst leaves {parity 0}} {
  lassign [$inst getLocation] x y
  set best "NULL"
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y inversions
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$inversions == $parity && $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Distance between two cells
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# Read the total power of a scene from its report
proc total_power {scene file_name} {
  report_power -scene $scene > $file_name
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    return "unknown"
  }
  return [format "%.2f mW" [expr {$total * 1000.0}]]
}

# Routing statement of every net in a DEF
proc net_routes {def_file} {
  set routes [dict create]
  set channel [open $def_file]
  set inside 0
  set name ""
  set text ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS \d+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s+- (\S+)} $line -> next]} {
      set name $next
      set text ""
    }
    append text $line
    if {[string match "*;" [string trimright $line]]} {
      dict set routes $name $text
    }
  }
  close $channel
  return $routes
}

# Count logic cells by threshold flavor
proc slvt_share {block} {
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
  return [format "%.2f%% (%d of %d)" [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts SL] $cells]
}

# Note the start layout
# Masters, places and net pins of the start are kept in a file, so that a
# rerun from a saved stage counts against the same start.
set start_file $eco_results/eco_start.txt
if {$start_from eq "netlist"} {
  set start_def $start_results/final.def
  set expected_sha256 93d29b3a33a5889c
  set start_sha256 [lindex [exec sha256sum $start_def] 0]
  if {[string match $expected_sha256* $start_sha256]} {
    puts "eco11: start DEF $start_def, sha256 $start_sha256, as expected"
  } else {
    puts "eco11: WARNING ****************************************************************"
    puts "eco11: WARNING start DEF $start_def has sha256 $start_sha256,"
    puts "eco11: WARNING not the expected $expected_sha256..., so the start is another layout"
    puts "eco11: WARNING ****************************************************************"
  }
  # Time the start on its extraction
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set channel [open $start_file w]
  puts $channel "def $start_def $start_sha256 $expected_sha256"
  puts $channel "slvt [slvt_share $block]"
  puts $channel "power [total_power func_SS $eco_results/power_start.txt]"
  foreach aim {aimed plain} {
    set ::plain_timing [expr {$aim eq "plain"}]
    source $env(PNR_SETUP)
    foreach scene [get_scenes *] {
      set name [get_name $scene]
      puts $channel [format "timing %s_%s %.1f %.1f" $aim $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]]
    }
  }
  set ::plain_timing 0
  source $env(PNR_SETUP)
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    puts $channel [list inst [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  }
  dict for {name members} [net_pins $block] {
    puts $channel [list net $name $members]
  }
  close $channel
}
set start_insts [dict create]
set start_nets [dict create]
set timing_before {}
set channel [open $start_file]
while {[gets $channel line] >= 0} {
  switch [lindex $line 0] {
    def {lassign $line - start_def start_sha256 expected_sha256}
    slvt {set slvt_before [lrange $line 1 end]}
    power {set power_before [lrange $line 1 end]}
    timing {lappend timing_before {*}[lrange $line 1 end]}
    inst {dict set start_insts [lindex $line 1] [lrange $line 2 end]}
    net {dict set start_nets [lindex $line 1] [lindex $line 2]}
  }
}
close $channel
set start_logic [dict create]
dict for {name fields} $start_insts {
  set master [$db findMaster [lindex $fields 0]]
  if {![$master isFiller]} {
    dict set start_logic $name 1
  }
}
puts "eco11: start layout has [dict size $start_logic] cells besides fillers"

# Bring in the changed logic
# The ECO netlist is the start netlist with the changed points rewired to
# copies of the new synthesis' fan-in cones, the new registers added and
# the logic that lost its loads swept; the helper checks it register by
# register against the new synthesis. Its edits are applied as they are,
# so the changed logic keeps the structure that synthesis timed, rather
# than hanging on start cells that are under dont_touch. With ECO_METHOD
# set to update, the router's own netlist update (ECO_UPDATE) takes on the
# netlist instead; it reuses loaded start logic on the new LLR paths and
# missed setup by 1 ps plain and by 101 ps aimed in a trial.
if {$start_from eq "netlist"} {
  global_route -start_incremental
  write_verilog $eco_results/start.v
  exec python3 $flow_dir/eco11_netlist.py $eco_results/start.v $env(ECO_NETLIST) $eco_results/eco_netlist.v \
    --changes $eco_results/eco_changes.txt --edits $eco_results/eco_edits.txt --protect $loop_registers \
    --compare $env(ECO_COMPARE) --work $eco_results/compare >@ stdout 2>@ stderr
  set eco_netlist_file $eco_results/eco_netlist.v

  # Take the fillers out
  # New cells may land in any gap; the rows are filled again at the end.
  remove_fillers
  if {[info exists env(ECO_METHOD)] && $env(ECO_METHOD) eq "update"} {
    source $env(ECO_UPDATE)
  } else {

    # Apply the edits
    set created {}
    set removed_count 0
    set channel [open $eco_results/eco_edits.txt]
    while {[gets $channel line] >= 0} {
      lassign $line kind name detail target
      switch $kind {
        cell {
          lappend created [odb::dbInst_create $block [$db findMaster $detail] $name]
        }
        connect {
          if {[string match port:* $target]} {
            set net [[$block findBTerm [string range $target 5 end]] getNet]
          } else {
            set net [$block findNet [string range $target 4 end]]
            if {$net eq "NULL"} {
              if {![string match eco11_* [string range $target 4 end]]} {
                error "eco11: the start layout has no net [string range $target 4 end]"
              }
              set net [odb::dbNet_create $block [string range $target 4 end]]
            }
          }
          set iterm [[$block findInst $name] findITerm $detail]
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
          $iterm connect $net
        }
        remove {
          odb::dbInst_destroy [$block findInst $name]
          incr removed_count
        }
      }
    }
    close $channel
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    puts "eco11: [llength $created] cells added and $removed_count swept by the edits"

    # Place the new cells among their pins
    # Each new cell goes to the mean place of the cells on its nets, a few
    # rounds over, so that new logic between new cells settles too. Nets
    # of over 16 pins do not pull, which keeps clocks and scan_en out.
    set placed [dict create]
    for {set round 0} {$round < 8} {incr round} {
      foreach inst $created {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
            continue
          }
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && ([dict exists $start_insts [$neighbour getName]] || [dict exists $placed $neighbour])} {
              lassign [$neighbour getLocation] x y
              set sum_x [expr {$sum_x + $x}]
              set sum_y [expr {$sum_y + $y}]
              incr count
            }
          }
        }
        if {$count} {
          $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
          $inst setPlacementStatus PLACED
          dict set placed $inst 1
        }
      }
    }
  }
  global_connect
  foreach {mode sdc} $mode_sdc_files {
    read_sdc -mode $mode $project_dir/constraints/$sdc
  }

  # Spread the new cells by timing
  set held [hold_start $block $start_logic]
  global_placement -incremental -timing_driven -density $place_density
  release_start $held
  set added {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} {
      lappend added [$inst getName]
    }
  }
  puts "eco11: [llength $added] cells added"
  write_db $eco_results/eco_netlist.odb

  # Place the new cells legally
  legalize_new $block $start_logic

  # Sort the new cells
  set new_flops {}
  set new_gates {}
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]} $master]} {
      lappend new_flops $inst
    } elseif {[string match ICG* $master]} {
      lappend new_gates $inst
    }
  }
  puts "eco11: [llength $new_flops] new flip-flops and [llength $new_gates] new clock gates"

  # Put each new gate beside its registers
  # The update places a gate near its enable logic, which left the gated
  # clock net long and slow; its registers are legal by now.
  foreach gate $new_gates {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      $gate setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
    }
  }
  legalize_new $block $start_logic

  # Clock the new gates from the ungated clk tree
  set clk_net [[$block findBTerm clk] getNet]
  set clk_leaves [leaf_nets $clk_net {CLK}]
  foreach gate $new_gates {
    set clock [$gate findITerm CLK]
    if {[clock_source [$clock getNet]] ne {port clk}} {
      error "eco11: [$gate getName] is not clocked from clk"
    }
    lassign [nearest_leaf $gate $clk_leaves] leaf distance
    $clock disconnect
    $clock connect $leaf
    puts [format "eco11: clock gate %s on leaf %s, %.1f um from its registers" \
      [$gate getName] [$leaf getName] [expr {double($distance) / $dbu}]]
  }

  # Clock each new flip-flop below its own gate
  # A flip-flop stays behind the gate that the netlist gives it, and takes
  # the nearest leaf of that gate's own subtree. The registers of a new gate
  # stay on its output, which has no tree.
  foreach flop $new_flops {
    set clock [$flop findITerm CLK]
    lassign [clock_source [$clock getNet]] kind gate
    if {$kind ne "gate"} {
      error "eco11: [$flop getName] is not behind a clock gate"
    }
    if {![dict exists $start_insts [$gate getName]]} {
      $clock disconnect
      $clock connect [[$gate findITerm GCLK] getNet]
      puts "eco11: [$flop getName] behind the new gate [$gate getName]"
      continue
    }
    lassign [nearest_leaf $flop [leaf_nets [[$gate findITerm GCLK] getNet] {CLK}]] leaf distance
    if {$leaf eq "NULL"} {
      error "eco11: no leaf below [$gate getName] for [$flop getName]"
    }
    $clock disconnect
    $clock connect $leaf
    puts [format "eco11: %s behind %s on leaf %s, %.1f um from its registers" \
      [$flop getName] [$gate getName] [$leaf getName] [expr {double($distance) / $dbu}]]
  }

  # Hang the scan enables of new cells on the scan_en tree
  # Every new load of the tree takes the nearest leaf of its polarity that
  # does not reach the ACS.
  set scan_en_net [[$block findBTerm scan_en] getNet]
  set scan_en_leaves [leaf_nets $scan_en_net {SE}]
  set tree [dict create [$scan_en_net getName] 0]
  set queue [list [list $scan_en_net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue end] net inversions
    set queue [lrange $queue 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master] && [dict exists $start_insts [$inst getName]]} {
        set output [[$inst findITerm Y] getNet]
        set parity [expr {[string match INV* $master] ? 1 - $inversions : $inversions}]
        dict set tree [$output getName] $parity
        lappend queue [list $output $parity]
      }
    }
  }
  set moved 0
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $tree [$net getName]]} {
        continue
      }
      set leaf [lindex [nearest_leaf $inst $scan_en_leaves [dict get $tree [$net getName]]] 0]
      if {$leaf ne $net} {
        $iterm disconnect
        $iterm connect $leaf
        incr moved
      }
    }
  }
  puts "eco11: $moved scan_en pins of new cells moved to a leaf of the scan_en tree"

  # Read the start chains
  # Chains that pass through the ACS and the hclk chain take no new
  # flip-flop, so the path metric registers keep their scan neighbours.
  set chains [dict create]
  set channel [open $start_results/scan_chains.txt]
  while {[gets $channel line] >= 0} {
    lassign [split $line] chain name edge
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco11: $name of scan_chains.txt is not in the layout"
    }
    dict lappend chains $chain [list $inst $edge]
  }
  close $channel
  set open_chains {}
  dict for {chain registers} $chains {
    set through_acs 0
    foreach register $registers {
      if {[string match u_acs.* [[lindex $register 0] getName]]} {
        set through_acs 1
      }
    }
    if {$chain != $scan_hclk_chain && !$through_acs} {
      lappend open_chains $chain
    }
  }
  set chain_limit [expr {int(ceil(double([llength $new_flops]) / [llength $open_chains])) + 1}]
  puts "eco11: chains [join $open_chains ,] take new flip-flops, at most $chain_limit each"

  # Insert each new flip-flop where it adds the least wire
  # A new rising-edge register goes between two registers of a chain, never
  # before a falling-edge one and never at the end, which stays the start's.
  # The register after it takes its scan input from the new QN, and the new
  # register takes the net that fed that scan input, hold buffers and all.
  set joined [dict create]
  foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
    set best {}
    set best_cost inf
    foreach chain $open_chains {
      if {[dict exists $joined $chain] && [dict get $joined $chain] >= $chain_limit} {
        continue
      }
      set registers [dict get $chains $chain]
      for {set index 1} {$index < [llength $registers]} {incr index} {
        lassign [lindex $registers [expr {$index - 1}]] previous
        lassign [lindex $registers $index] next edge
        if {$edge ne "rise"} {
          continue
        }
        set cost [expr {[distance $previous $flop] + [distance $flop $next] - [distance $previous $next]}]
        if {$cost < $best_cost} {
          set best [list $chain $index]
          set best_cost $cost
        }
      }
    }
    if {![llength $best]} {
      error "eco11: no chain has room for [$flop getName]"
    }
    lassign $best chain index
    set next [lindex [dict get $chains $chain] $index 0]
    set next_scan [$next findITerm SI]
    set feed [$next_scan getNet]
    set flop_scan [$flop findITerm SI]
    set tie_net [$flop_scan getNet]
    $flop_scan disconnect
    $flop_scan connect $feed
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
    }
    $next_scan disconnect
    $next_scan connect [$output getNet]
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
      set loads 0
      set tie "NULL"
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {!$loads && $tie ne "NULL" && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    dict set chains $chain [linsert [dict get $chains $chain] $index [list $flop rise]]
    dict incr joined $chain
    puts [format "eco11: %s joins chain %d before %s, %.1f um more wire" \
      [$flop getName] $chain [$next getName] [expr {double($best_cost) / $dbu}]]
  }

  # Write the chain table
  set channel [open $eco_results/scan_chains.txt w]
  dict for {chain registers} [lsort -integer -stride 2 -index 0 $chains] {
    foreach register $registers {
      lassign $register inst edge
      puts $channel "$chain [$inst getName] $edge"
    }
  }
  close $channel
  set lengths [lsort -integer [lmap registers [dict values $chains] {llength $registers}]]
  puts "eco11: chains of [lindex $lengths 0] to [lindex $lengths end] registers written to scan_chains.txt"

  # Route the changed nets globally
  global_connect
  puts "eco11: [clear_changed_wires $block $start_nets] nets lost their wires to the edits"
  global_route -end_incremental -congestion_report_file $eco_results/eco_congestion.rpt
  write_db $eco_results/eco_place.odb
}

# Repair the changed logic
# Hold repair may use the delay cells, as in the flow's stages.
if {$start_from in {netlist repair}} {
  set before [net_pins $block]
  global_route -start_incremental
  set held [hold_start $block $start_logic]
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
  set_dont_use [get_lib_cells $hold_delay_cells]
  legalize_new $block $start_logic
  global_connect
  puts "eco11: [clear_changed_wires $block $before] nets lost their wires to the repair"
  global_route -end_incremental -congestion_report_file $eco_results/eco_congestion.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  release_start $held
  write_db $eco_results/eco_repair.odb
}

# Route the changed nets
if {$start_from in {netlist repair route}} {
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $eco_results/eco_drc.rpt \
    -verbose 1

  # Repair once more on the routed wires
  # Only where setup or hold still misses on the extraction; the nets that
  # the round changes are routed again.
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  puts [format "eco11: routed, worst setup slack %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
  if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
    set before [net_pins $block]
    global_route -start_incremental
    set held [hold_start $block $start_logic]
    repair_timing -setup -setup_margin $setup_margin
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    set_dont_use [get_lib_cells $hold_delay_cells]
    legalize_new $block $start_logic
    release_start $held
    global_connect
    puts "eco11: [clear_changed_wires $block $before] nets lost their wires to the routed repair"
    global_route -end_incremental -congestion_report_file $eco_results/eco_congestion.rpt
    detailed_route \
      -bottom_routing_layer $bottom_layer \
      -top_routing_layer $top_layer \
      -output_drc $eco_results/eco_drc.rpt \
      -verbose 1
  }
  write_db $eco_results/eco_route.odb
}

# Fill and check
filler_placement $filler_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $eco_results/final_drc.rpt
set report [open $eco_results/final_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco11: $markers router markers, listed in final_drc.rpt"
check_antennas -report_file $eco_results/final_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
    puts "eco11: net [$net getName] has no wire"
  }
}
puts "eco11: $unrouted nets without wires"

# Write the views before extraction
write_db $eco_results/final.odb
write_def $eco_results/final.def
write_verilog $eco_results/final.v

# Extract and time both modes and corners
# The timer takes the extraction at once. Without -for_timing it keeps the
# estimates of the session, which read 13 ps kinder on the start layout.
# The record holds the figures with and without the flow's sign-off aim.
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_results/final.spef
set aimed_slacks {}
foreach scene [get_scenes *] {
  set name [get_name $scene]
  lappend aimed_slacks $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]
}
set power_after [total_power func_SS $eco_results/power_final.txt]
set ::plain_timing 1
source $env(PNR_SETUP)
set slacks {}
foreach scene [get_scenes *] {
  set name [get_name $scene]
  lappend slacks $name [worst_slack -max -scene $name] [worst_slack -min -scene $name]
  report_checks -path_delay max -scenes $name -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $eco_results/final_setup_$name.txt
  report_checks -path_delay min -scenes $name -group_path_count 5 -endpoint_path_count 1 -digits 1 \
    > $eco_results/final_hold_$name.txt
}
report_tns

# Measure clock slew at the new sinks
set new_clock_pins {}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]] && [regexp {^(SDF|ICG)} [[$inst getMaster] getName]]} {
    lappend new_clock_pins [get_pins "[$inst getName]/CLK"]
  }
}
set worst_clock_slew 0
foreach pin $new_clock_pins {
  set worst_clock_slew [expr {max($worst_clock_slew, [get_property $pin slew_max])}]
}

# Count the changes against the start
set added 0
set removed 0
set resized 0
set moved 0
set fillers_added 0
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set now $name 1
  if {[[$inst getMaster] isFiller]} {
    if {![dict exists $start_insts $name]} {
      incr fillers_added
    }
    continue
  }
  if {![dict exists $start_insts $name]} {
    incr added
    continue
  }
  lassign [dict get $start_insts $name] master x y orient
  lassign [$inst getLocation] now_x now_y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts "eco11: start cell $name was $master, is [[$inst getMaster] getName]"
  }
  if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
    incr moved
    puts "eco11: start cell $name moved"
  }
}
set removed_names {}
dict for {name -} $start_logic {
  if {![dict exists $now $name]} {
    incr removed
    lappend removed_names $name
  }
}
set fillers_removed [expr {[dict size $start_insts] - [dict size $start_logic]}]

# List the start cells with other connections
set start_pin_nets [dict create]
dict for {name members} $start_nets {
  foreach member $members {
    dict set start_pin_nets $member $name
  }
}
set rewired {}
foreach inst [$block getInsts] {
  if {![dict exists $start_logic [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set member "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set now_name [expr {$net eq "NULL" || [$net isSpecial] ? "" : [$net getName]}]
    set was_name [expr {[dict exists $start_pin_nets $member] ? [dict get $start_pin_nets $member] : ""}]
    if {$now_name ne $was_name} {
      lappend rewired "$member $was_name -> $now_name"
    }
  }
}
set channel [open $eco_results/eco_rewired.txt w]
puts $channel [join $rewired \n]
close $channel

# Count the nets with other wires
set start_routes [net_routes $start_def]
set eco_routes [net_routes $eco_results/final.def]
set rerouted 0
dict for {name text} $eco_routes {
  if {![dict exists $start_routes $name] || [dict get $start_routes $name] ne $text} {
    incr rerouted
  }
}
dict for {name text} $start_routes {
  if {![dict exists $eco_routes $name]} {
    incr rerouted
  }
}

# Write the run record
set new_flops {}
set new_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend new_flops $name
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      lappend new_gates $name
    }
  }
}
set chain_of [dict create]
set channel [open $eco_results/scan_chains.txt]
while {[gets $channel line] >= 0} {
  lassign [split $line] chain name
  dict set chain_of $name $chain
}
close $channel
set channel [open $eco_results/eco_record.txt w]
puts $channel "start_def $start_def"
puts $channel "start_def_sha256 $start_sha256"
puts $channel "start_def_expected $expected_sha256"
puts $channel "start_def_match [expr {[string match $expected_sha256* $start_sha256] ? "yes" : "NO"}]"
puts $channel "eco_netlist $env(ECO_NETLIST)"
set channel_changes [open $eco_results/eco_changes.txt]
puts $channel "changed_points [regexp -all -line {^changed } [read $channel_changes]]"
close $channel_changes
puts $channel "cells_added $added"
puts $channel "cells_removed $removed"
puts $channel "cells_resized $resized"
puts $channel "cells_moved $moved"
puts $channel "start_pins_rewired [llength $rewired]"
puts $channel "fillers_removed $fillers_removed"
puts $channel "fillers_added $fillers_added"
puts $channel "nets_rerouted $rerouted"
puts $channel "new_flip_flops [llength $new_flops]"
foreach name [lsort $new_flops] {
  puts $channel "new_flip_flop $name chain [expr {[dict exists $chain_of $name] ? [dict get $chain_of $name] : "none"}]"
}
puts $channel "new_clock_gates [llength $new_gates]"
foreach name [lsort $new_gates] {
  puts $channel "new_clock_gate $name"
}
foreach name [lsort $removed_names] {
  puts $channel "removed_cell $name"
}
set removed_file [open $eco_results/eco_removed.txt w]
puts -nonewline $removed_file [join [lsort $removed_names] \n]
close $removed_file
foreach {scene setup hold} $slacks {
  puts $channel [format "setup_ws_%s %.1f" $scene $setup]
  puts $channel [format "hold_ws_%s %.1f" $scene $hold]
}
foreach {scene setup hold} $aimed_slacks {
  puts $channel [format "setup_ws_aimed_%s %.1f" $scene $setup]
  puts $channel [format "hold_ws_aimed_%s %.1f" $scene $hold]
}
foreach {scene setup hold} $timing_before {
  regsub {^(aimed|plain)_(.*)$} $scene {\2_start_\1} key
  puts $channel "setup_ws_$key $setup"
  puts $channel "hold_ws_$key $hold"
}
puts $channel "power_func_SS_start $power_before"
puts $channel "power_func_SS_after $power_after"
puts $channel [format "new_sink_clock_slew_max %.1f" $worst_clock_slew]
puts $channel "router_markers $markers"
puts $channel "antenna_nets $antenna_nets"
puts $channel "unrouted_nets $unrouted"
puts $channel "slvt_share_before $slvt_before"
puts $channel "slvt_share_after [slvt_share $block]"
close $channel
puts "eco11: run record in $eco_results/eco_record.txt"
puts [exec cat $eco_results/eco_record.txt]
