# Scan view of the new netlist

set block [ord::get_db_block]

# Trace a scan input back to its source
# Chain buffers and hold cells are passed; the trace ends at a flip-flop's
# QN or at a port, and counts the inverters on the way.
proc scan_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list open [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]} $master]} {
      return [list flop [$inst getName] $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^INV} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list cell [$inst getName] $inversions]
    }
  }
  return [list open "" $inversions]
}

proc plain_name {name} {
  string map {\\ ""} $name
}

# Read the chains of the start layout
# Each scan input and scan output is traced in the database, so that the
# new netlist names the same links as the routed chains.
set start_masters [dict create]
set scan_links [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF[HL]|ICG)} $master]} {
    dict set start_masters [plain_name [$inst getName]] $master
  }
  if {[regexp {^SDF[HL]} $master]} {
    lassign [scan_source [[$inst findITerm SI] getNet]] kind source inversions
    if {$kind ni {flop port} || $inversions % 2} {
      error "eco scan: SI of [$inst getName] comes from $kind $source with $inversions inversions"
    }
    dict set scan_links [plain_name [$inst getName]] [list $kind [plain_name $source]]
  }
}
set chain_ends [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lassign [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind source inversions
  if {$kind ne "flop" || $inversions % 2} {
    error "eco scan: scan_out\[$chain\] comes from $kind $source with $inversions inversions"
  }
  dict set chain_ends $chain [plain_name $source]
}
puts "eco scan: [dict size $scan_links] scan links and [dict size $chain_ends] chain ends in the start layout"

# Find the QN net of every register of the new netlist
set channel [open $eco_netlist]
set lines [split [read $channel] \n]
close $channel
set qn_nets [dict create]
set current ""
foreach line $lines {
  if {[regexp {^  (DFF[HL]QN\w+)\s+\\?(\S+)\s+\($} $line -> master name]} {
    set current $name
  } elseif {$current ne "" && [regexp {^\s+\.QN\(([^)]+)\)} $line -> net]} {
    dict set qn_nets $current $net
  } elseif {[regexp {^  \);} $line]} {
    set current ""
  }
}

# Find the buffers that drive the scan outputs
set scan_out_buffers [dict create]
set current ""
foreach line $lines {
  if {[regexp {^  BUF\w+\s+\\?(\S+)\s+\($} $line -> name]} {
    set current $name
  } elseif {$current ne "" && [regexp {^\s+\.Y\(scan_out\[(\d+)\]\)} $line -> chain]} {
    dict set scan_out_buffers $current $chain
  } elseif {[regexp {^  \);} $line]} {
    set current ""
  }
}
if {[dict size $scan_out_buffers] != $scan_chain_count} {
  error "eco scan: [dict size $scan_out_buffers] scan_out buffers in $eco_netlist, not $scan_chain_count"
}

# Write the scan view
# Registers of the start keep their master and scan input. New flip-flops
# get the scan twin with scan_en and a low scan input until they are
# stitched. Clock gates keep their master, and each scan output is driven
# from the end of its start chain.
set twin_of [dict create {*}$scan_twins]
set new_registers {}
set output {}
set current ""
set kind ""
foreach line $lines {
  if {[regexp {^  (\w+)\s+(\\?\S+)\s+\($} $line -> master escaped]} {
    set current [plain_name $escaped]
    set kind ""
    if {[regexp {^(DFF[HL]QN\w+)_ASAP7_75t_(\w+)$} $master -> base flavor]} {
      set kind register
      if {[dict exists $start_masters $current]} {
        set master [dict get $start_masters $current]
      } else {
        set master [dict get $twin_of $base]_ASAP7_75t_$flavor
        lappend new_registers $current
      }
    } elseif {[string match ICG* $master] && [dict exists $start_masters $current]} {
      set master [dict get $start_masters $current]
    } elseif {[dict exists $scan_out_buffers $current]} {
      set kind scan_out
    }
    lappend output "  $master $escaped ("
    continue
  }
  if {$kind eq "register" && [regexp {^(\s+)\.D\(} $line -> indent]} {
    if {[dict exists $scan_links $current]} {
      lassign [dict get $scan_links $current] source_kind source
      set scan_in [expr {$source_kind eq "port" ? $source : [dict get $qn_nets $source]}]
    } else {
      set scan_in "1'b0"
    }
    lappend output "$indent.SE(scan_en)," "$indent.SI($scan_in),"
  } elseif {$kind eq "scan_out" && [regexp {^(\s+)\.A\(} $line -> indent]} {
    set line "$indent.A([dict get $qn_nets [dict get $chain_ends [dict get $scan_out_buffers $current]]])"
  } elseif {[regexp {^  \);} $line]} {
    set current ""
    set kind ""
  }
  lappend output $line
}
set scan_netlist $eco_results/eco_scan.v
set channel [open $scan_netlist w]
puts -nonewline $channel [join $output \n]
close $channel
puts "eco scan: [llength $new_registers] new flip-flops, scan view in $scan_netlist"
