# Hand-off views

source [file dirname [file normalize [info script]]]/config.tcl
set results $env(RESULTS)
set stage $env(VIEWS_STAGE)
set views $env(VIEWS)
file mkdir $views

# Stop on a view that was not written
proc check_written {path} {
  if {![file exists $path] || [file size $path] == 0} {
    error "views: $path was not written"
  }
  puts "views: wrote $path ([file size $path] bytes)"
}

# Read the layout
puts "views: reading $results/$stage.odb"
read_db $results/$stage.odb

# Write the abstract
# Every layer that the block uses is blocked over the whole die, so the top
# does not route across the block.
set lef $views/$design_top.lef
write_abstract_lef -bloat_occupied_layers $lef
check_written $lef

# Write the netlist
set netlist $views/$design_top.v
write_verilog $netlist
check_written $netlist

# Write the pin order
# Signal pins in the order of the south edge, west to east, then the west
# edge, south to north. The group is the pin's group in the pin order.
source $flow_dir/pin_order.tcl
set pin_groups [dict create]
foreach {group first last names} [concat $south_groups $west_groups] {
  foreach name $names {
    dict set pin_groups $name $group
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set side_rank {south 0 west 1 north 2 east 3 inside 4}
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] == [$die yMin]} {
        set side south
        set along [$box xMin]
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
        set along [$box yMin]
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
        set along [$box xMin]
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
        set along [$box yMin]
      } else {
        set side inside
        set along [$box xMin]
      }
      set group [expr {[dict exists $pin_groups $name] ? [dict get $pin_groups $name] : "none"}]
      lappend rows [list [dict get $side_rank $side] $along $name [string tolower [$bterm getIoType]] $group $side \
        [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [expr {double([$box getDX]) / $dbu}] \
        [expr {double([$box getDY]) / $dbu}]]
    }
  }
}
# Tcl sorts stably, so the second sort keeps the order along each edge
set rows [lsort -integer -index 1 $rows]
set rows [lsort -integer -index 0 $rows]
set pin_file $views/${design_top}_pins.txt
set channel [open $pin_file w]
puts $channel "# $design_top pin order, written from $stage.odb by the hand-off views; do not edit"
puts $channel [format "# Die %.3f x %.3f um, origin at its south-west corner. Positions are pin centres in um." \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $channel "# Order: south edge west to east, then west edge south to north."
puts $channel [format "# %-5s %-16s %-9s %-8s %-6s %-5s %9s %9s %8s %8s" \
  index pin direction group side layer x y width height]
set index 0
foreach row $rows {
  lassign $row - - name direction group side layer x y width height
  puts $channel [format "  %-5d %-16s %-9s %-8s %-6s %-5s %9.3f %9.3f %8.3f %8.3f" \
    [incr index] $name $direction $group $side $layer $x $y $width $height]
}
close $channel
check_written $pin_file

# Write the scan chains
# Each chain is followed from its scan_in port through the scan input of
# each register to its scan_out port. Repair puts buffers and inverter
# pairs on these connections, and the walk passes through them.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list register $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Trace an enable input back to its port
# Returns the port or the cell where the trace stops, and the number of
# inverters passed.
proc enable_source {net} {
  set inversions 0
  for {set step 0} {$step < 1000 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list "port [$bterm getName]" $inversions]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [list "undriven net [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $name]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $name]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list "[$inst getName] ($name)" $inversions]
    }
  }
  return [list "no driver" $inversions]
}

# Pass the scan_en gate at a chain's end
# Release 1.5 takes each chain's last register through a spare AND2, or a
# NAND2 and the inverter behind it, whose other input is scan_en. That input
# must come from the port through buffers, where repair may have put
# inverter pairs, and not inverted. The walk stops on any other cell, and
# the loads behind the gate are returned.
proc end_gate_loads {net chain} {
  set others {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend others $iterm
      }
    }
  }

  # Keep the cells whose output leads to a scan_out port
  set candidates [dict create]
  foreach iterm $others {
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set loads [scan_loads [$output getNet]]
      if {[lsearch -index 0 $loads port] >= 0} {
        dict set candidates [$inst getName] [list $inst $iterm $output $loads]
      }
    }
  }
  if {[dict size $candidates] == 0} {
    return {}
  }
  if {[dict size $candidates] > 1} {
    error "views: chain $chain ends through [join [dict keys $candidates] { and }]"
  }
  lassign [lindex [dict values $candidates] 0] inst chain_input output loads
  set master [[$inst getMaster] getName]
  set name "[$inst getName] ($master)"
  if {![regexp {^(N?AND2)x} $master]} {
    error "views: chain $chain ends through $name, which is no AND2 or NAND2"
  }

  # Find the inverter behind a NAND2
  if {[string match NAND2* $master]} {
    set readers [lmap iterm [[$output getNet] getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $readers] != 1 || [[$readers getMTerm] getName] ne "A"
      || ![regexp {^(INV|CKINV)} [[[$readers getInst] getMaster] getName]]} {
      error "views: chain $chain ends through $name, a NAND2 whose output feeds no single inverter"
    }
  }

  # Trace the other input to scan_en
  set inputs [lmap iterm [$inst getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[lsort [lmap iterm $inputs {[$iterm getMTerm] getName}]] ne {A B}} {
    error "views: chain $chain ends through $name, which has inputs other than A and B"
  }
  set enable [lindex [lsearch -all -inline -not -exact $inputs $chain_input] 0]
  lassign [enable_source [$enable getNet]] source inversions
  if {$source ne "port scan_en" || $inversions % 2} {
    set inverted [expr {$inversions % 2 ? " inverted" : ""}]
    error "views: chain $chain ends through $name, whose [[$enable getMTerm] getName] comes from $source$inverted, not from scan_en"
  }
  puts "views: chain $chain passes $name with scan_en"
  return $loads
}

set chain_file $views/scan_chains.txt
set channel [open $chain_file w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set loads [scan_loads $net]
    if {![llength $loads] && $length} {
      set loads [end_gate_loads $net $chain]
    }
    if {[llength $loads] != 1} {
      error "views: chain $chain splits or ends after $length registers ([llength $loads] loads)"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "views: chain $chain ends at $object"
      }
      break
    }
    set edge [expr {[string match SDFL* [[$object getMaster] getName]] ? "fall" : "rise"}]
    puts $channel "$chain [$object getName] $edge"
    incr length
    set net [[$object findITerm QN] getNet]
  }
}
close $channel
check_written $chain_file

# Copy the layout
# Only a stage that has its own GDS gets a copy, so that the GDS in the
# views never belongs to another stage than the rest.
set gds $views/$design_top.gds
file delete $gds
if {[file exists $results/$stage.gds]} {
  file copy $results/$stage.gds $gds
  check_written $gds
} else {
  puts "views: no $stage.gds, so the views hold no GDS"
}
