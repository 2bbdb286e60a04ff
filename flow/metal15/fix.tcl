# Scan output fix in metal

set previous_stage base
source [file dirname [file normalize [info script]]]/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note the master, place and status of every cell
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
puts "fix: [dict size $before] cells in release 1.4's final database"

# Centre of a cell in um
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Layers that a net's wire uses
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [lsearch $layers [$layer getName]] < 0} {
      lappend layers [$layer getName]
    }
  }
  return [lsort $layers]
}

# Driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Find the scan_en tree
# The tree is every buffer and inverter reached from the scan_en port.
# Repairs put inverter pairs into it, so a net's parity is counted, and
# its leaves are the nets of even parity that reach a scan enable.
set leaves {}
set queue [list [list [[$block findBTerm scan_en] getNet] 0]]
set tree_cells 0
while {[llength $queue]} {
  lassign [lindex $queue 0] net parity
  set queue [lrange $queue 1 end]
  set enables 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master -> kind]} {
      incr tree_cells
      set next [expr {$kind in {INV CKINV} ? 1 - $parity : $parity}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    }
  }
  if {$enables && $parity == 0} {
    lappend leaves $net
  }
}
puts "fix: scan_en tree of $tree_cells buffers and inverters, [llength $leaves] leaf nets"
if {![llength $leaves]} {
  error "fix: no leaf of the scan_en tree"
}

# Each leaf's place is its driver's, and its layers those of its wire
# A leaf whose wire stays on the lower metals is taken before one that
# reaches higher, since rerouting it then changes only lower layers.
set leaf_places {}
foreach net $leaves {
  set layers [wire_layers $net]
  set low [expr {[llength [lsearch -all -inline -not -regexp $layers $fix_layers_pattern]] == 0}]
  lappend leaf_places [list $net [centre [net_driver $net]] $low $layers]
}

# Free spares
# A gate is free while every input is on its cluster's tie net and its
# output is open.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_tie_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([a-z][0-9]+)_and2$} $name -> cluster] && [is_free $inst]} {
    lappend candidates [list and2 [list $inst] [centre $inst] 0.0]
  }
  if {[regexp {^spare_([a-z][0-9]+)_nand2_([0-9])$} $name -> cluster index]} {
    set inverter [$block findInst spare_${cluster}_inv_$index]
    if {$inverter ne "NULL" && [is_free $inst] && [is_free $inverter]} {
      lappend candidates [list nand2_inv [list $inst $inverter] [centre $inst] $fix_pair_penalty]
    }
  }
}
puts "fix: [llength $candidates] free spare gates (AND2, or NAND2 with an inverter)"

# Find where each chain can be cut
# From the cell that drives the scan_out port, the chain's end is followed
# back through buffers and inverters to its last register. Each net on the
# way, with the cell that it feeds, is a place for the spare, where the
# path from there to the port does not invert, so that the port reads low
# in the functional mode.
proc is_high {net} {
  expr {[llength [lsearch -all -inline -not -regexp [wire_layers $net] $::fix_layers_pattern]] > 0}
}

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "fix: no port scan_out\[$chain\]"
  }
  set cell [net_driver [$port getNet]]
  set parity 0
  set cuts {}
  while {$cell ne "" && [regexp {^(BUF|HB|INV|CKINV)} [[$cell getMaster] getName] -> kind]} {
    if {[string match *INV $kind]} {
      set parity [expr {1 - $parity}]
    }
    set net [[$cell findITerm A] getNet]
    set driver [net_driver $net]
    if {$parity == 0 && $driver ne ""} {
      lappend cuts [list $cell $net $driver [is_high $net]]
    }
    set cell $driver
  }
  if {![llength $cuts]} {
    error "fix: scan_out\[$chain\] has no buffer in front of it to put the spare before"
  }
  dict set chains $chain $cuts
}

# Pair each chain with a spare
# A pair is priced by the length that the spare adds to the cut net's
# path, plus a tenth of its distance to the cell that it then feeds. A cut
# on a net whose wire reaches above the fix layers costs more, since its
# wire is taken off, and a NAND2 with an inverter costs a little more than
# an AND2. The cheapest pairs are taken first.
set prices {}
dict for {chain cuts} $chains {
  foreach cut $cuts {
    lassign $cut load net driver high
    set load_place [centre $load]
    set driver_place [centre $driver]
    set direct [distance $driver_place $load_place]
    foreach candidate $candidates {
      lassign $candidate kind cells place penalty
      set price [expr {[distance $driver_place $place] + [distance $place $load_place] - $direct
        + 0.1 * [distance $place $load_place] + $penalty + ($high ? $fix_high_net_penalty : 0)}]
      lappend prices [list $price $chain [[lindex $cells 0] getName] $cut $candidate]
    }
  }
}
set chosen [dict create]
set used [dict create]
foreach entry [lsort -real -index 0 $prices] {
  lassign $entry price chain name cut candidate
  if {[dict exists $chosen $chain] || [dict exists $used $name]} {
    continue
  }
  dict set chosen $chain [list $price $cut $candidate]
  dict set used $name 1
}
if {[dict size $chosen] != [dict size $chains]} {
  error "fix: [dict size $chosen] spares for [dict size $chains] chains"
}

# Rewire each chain's end
# The chain's last cell feeds the spare, the nearest scan_en leaf its other
# input, and the spare the port buffer. Nets that lose or gain a pin are
# noted, so that their wires can be taken off.
set touched [dict create]
global_route -start_incremental
set report [open $results/fix.txt w]
puts $report "# chain  cell fed  cut net  spare  kind  scan_en leaf  price (um)"
dict for {chain entry} [lsort -integer -stride 2 $chosen] {
  lassign $entry price cut candidate
  lassign $candidate kind cells place
  lassign $cut buffer end_net end_cell high
  set gate [lindex $cells 0]

  # Pick the nearest leaf, lower metals first
  set best ""
  foreach leaf $leaf_places {
    lassign $leaf net leaf_place low
    set leaf_price [expr {[distance $leaf_place $place] + ($low ? 0 : $fix_high_leaf_penalty)}]
    if {$best eq "" || $leaf_price < [lindex $best 0]} {
      set best [list $leaf_price $net]
    }
  }
  set leaf_net [lindex $best 1]

  # Free the spare's inputs from the tie net
  # The spares are kept from repairs by dont_touch, which also bars this
  # edit, so it is lifted around the edit and set again after it.
  foreach cell $cells {
    $cell setDoNotTouch 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] [$iterm getNet]
        $iterm disconnect
      }
    }
  }

  # Connect the gate
  [$buffer findITerm A] disconnect
  [$gate findITerm A] connect $end_net
  [$gate findITerm B] connect $leaf_net
  set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
  if {$kind eq "and2"} {
    [$gate findITerm Y] connect $gated_net
  } else {
    set inverter [lindex $cells 1]
    set inverted_net [odb::dbNet_create $block scan_out_gated_${chain}_n]
    [$gate findITerm Y] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect $gated_net
    dict set touched [$inverted_net getName] $inverted_net
  }
  [$buffer findITerm A] connect $gated_net
  foreach cell $cells {
    $cell setDoNotTouch 1
  }
  foreach net [list $end_net $leaf_net $gated_net] {
    dict set touched [$net getName] $net
  }
  puts $report [format "%2d  %-18s %-10s %-20s %-9s %-24s %6.1f" $chain [$buffer getName] [$end_net getName] [$gate getName] $kind [$leaf_net getName] $price]
}
close $report

# Take the wires off the touched nets
set high {}
dict for {name net} $touched {
  set layers [wire_layers $net]
  if {[llength [lsearch -all -inline -not -regexp $layers $fix_layers_pattern]]} {
    lappend high "$name ([join $layers {, }])"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "fix: [dict size $touched] nets to route again, [llength $high] of them had wires above the fix layers"
foreach entry $high {
  puts "fix: $entry"
}

# Route the touched nets on the lower metals
# The global router keeps the touched nets to the fix layers. The detailed
# router gets the flow's whole range, because with a lower top layer it
# routes anew every net that has a wire above it, and follows the guides.
set_routing_layers -signal $fix_layers
global_route -end_incremental -congestion_report_file $results/fix_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -output_drc $results/fix_drc.rpt \
  -verbose 1
set drc [open $results/fix_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $drc]]
close $drc
puts "fix: $markers router markers left, listed in fix_drc.rpt"

# Check the layers of the new wires
set above 0
dict for {name net} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set layers [wire_layers $net]
  if {[llength [lsearch -all -inline -not -regexp $layers $fix_layers_pattern]]} {
    puts "fix: $name routed on [join $layers {, }]"
    incr above
  }
}
puts "fix: $above of [dict size $touched] touched nets routed above the fix layers"

# Check that no cell changed
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "fix: $name is new"
    incr changed
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]} {
    puts "fix: $name changed from [dict get $before $name]"
    incr changed
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  puts "fix: [expr {[dict size $before] - [llength [$block getInsts]]}] cells removed"
  incr changed
}
puts "fix: $changed cells added, removed, moved or resized"
if {$changed} {
  error "fix: the fix must leave every cell as it is"
}

write_db $results/fix.odb
