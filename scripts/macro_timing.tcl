# Macro clock and path report

# Read the flow settings
set flow_config [file normalize $env(FLOW_CONFIG)]
source $flow_config
set results $env(RESULTS)
set stage $env(MACRO_STAGE)
set corner $env(MACRO_CORNER)
set report_file $env(MACRO_OUT)

# Read one corner in the functional mode
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/$func_sdc_file
set_propagated_clock [all_clocks]
source $rc_script
if {$stage eq "final"} {
  read_spef $results/final.spef
} else {
  estimate_parasitics -placement
}
set ::plain_timing 1
if {[info exists env(PNR_SETUP)] && $env(PNR_SETUP) ne ""} {
  source $env(PNR_SETUP)
}
puts "macro timing: $stage.odb at $corner, [expr {$stage eq "final" ? "extracted wires" : "placement wires"}]"

set report [open $report_file w]
set failures {}

# Latency of a clock pin
# The arrival of the active edge, midway between early and late.
proc latency {pin edge edge_time} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  expr {($late + $early) / 2.0 - $edge_time}
}

# Worst slack of the paths through a set of pins
proc worst_slack {kind args} {
  set ends [find_timing_paths {*}$args -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return [list "" ""]
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  list [get_property $worst slack] [get_full_name [get_property $worst endpoint]]
}

# Mean arrival at the registers of clk
set clock [get_clocks clk]
set half [expr {[get_property $clock period] / 2.0}]
set arrivals {}
foreach {edge edge_time} [list rise 0.0 fall $half] {
  foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    lappend arrivals [latency $pin $edge $edge_time]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
puts $report [format "%-6s %-3s clk registers %d, mean clock arrival %6.1f ps" $stage $corner [llength $arrivals] $mean]

# Report each macro
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set kind [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_pin [get_pins "$name/clk"]
  set arrival [latency $clock_pin rise 0.0]
  lassign [worst_slack $kind -from [get_pins "$name/rd_out*"]] read_slack read_end
  set inputs [get_pins -quiet "$name/addr_in* $name/we_in $name/wd_in* $name/ce_in"]
  lassign [worst_slack $kind -to $inputs] input_slack input_end
  set gate_slack ""
  set gate_place ""
  set macro_net [[$inst findITerm clk] getNet]
  foreach iterm [$macro_net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
      lassign [worst_slack $kind -to [get_pins "[$gate getName]/ENA"]] gate_slack gate_end

      # Place the gate against the macro
      # The gate must stand outside the halo, drive the macro pin alone, and
      # hang on the input net of a register leaf buffer.
      set box [$inst getBBox]
      set gate_box [$gate getBBox]
      set gap [expr {max([$box xMin] - [$gate_box xMax], [$gate_box xMin] - [$box xMax], \
        [$box yMin] - [$gate_box yMax], [$gate_box yMin] - [$box yMax]) / double($dbu)}]
      set leaf_loads 0
      foreach load [[[$gate findITerm CLK] getNet] getITerms] {
        if {[$load isInputSignal] && [regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
          incr leaf_loads
        }
      }
      set gate_place [format "%s %s, %.2f um off the macro, %d sink, %d leaf buffers beside it" \
        [$gate getName] [[$gate getMaster] getName] $gap [expr {[llength [$macro_net getITerms]] - 1}] $leaf_loads]
      # Find the halo as the blockage over the macro
      # A layout whose halos differ by side has a blockage of its own shape
      # round each macro, so the gate is held to that box, which is the
      # macro grown by the halo where every side has the same.
      set halos 0
      foreach blockage [[ord::get_db_block] getBlockages] {
        set area [$blockage getBBox]
        if {[$area xMin] > [$box xMin] || [$area yMin] > [$box yMin] || [$area xMax] < [$box xMax] || [$area yMax] < [$box yMax]} {
          continue
        }
        incr halos
        if {[$gate_box xMax] > [$area xMin] && [$gate_box xMin] < [$area xMax] \
          && [$gate_box yMax] > [$area yMin] && [$gate_box yMin] < [$area yMax]} {
          lappend failures [format "%s stands %.2f um off %s, inside its halo" [$gate getName] $gap $name]
        }
      }
      if {!$halos} {
        lappend failures "$name has no blockage over its halo"
      }
      if {[llength [$macro_net getITerms]] != 2} {
        lappend failures "[$gate getName] drives more than the clock pin of $name"
      }
      if {!$leaf_loads} {
        lappend failures "[$gate getName] is not on the input net of a leaf buffer"
      }
    }
  }
  if {$gate_place ne ""} {
    puts $report [format "%-6s %-3s %-34s gate %s" $stage $corner $name $gate_place]
  }
  foreach {label value} [list "read path" $read_slack "input path" $input_slack] {
    if {$value eq ""} {
      lappend failures "$name has no timed $label at $corner"
    } elseif {$value < 0} {
      lappend failures [format "%s %s %s slack %.1f ps" $name $label $check $value]
    }
  }
  if {$gate_slack ne "" && $gate_slack < 0} {
    lappend failures [format "%s gate enable %s slack %.1f ps" $name $check $gate_slack]
  }
  puts $report [format "%-6s %-3s %-34s clock %6.1f ps (%+6.1f from the mean)  %s: read %6.1f ps, input %6.1f ps, gate enable %s" \
    $stage $corner $name $arrival [expr {$arrival - $mean}] $check $read_slack $input_slack \
    [expr {$gate_slack eq "" ? "none" : [format "%.1f ps" $gate_slack]}]]
}

# Report the weight copy path
# The copy takes a word from a weight bank's read register and writes the
# weight registers of both layers in the next cycle, with no port on the
# way.
set copy_sources {}
set copy_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match {u_weights.g_bank*.bank.rdata*} $name]} {
    lappend copy_sources {*}[get_pins "$name/CLK"]
  } elseif {[string match {u_weights.g_hidden*weight_bit*} $name] || [string match {u_weights.g_output*weight_bit*} $name]} {
    lappend copy_registers {*}[get_pins "$name/D"]
  }
}
lassign [worst_slack $kind -from $copy_sources -to $copy_registers] copy_slack copy_end
if {$copy_slack eq ""} {
  lappend failures "no timed weight copy path at $corner"
} else {
  if {$copy_slack < 0} {
    lappend failures [format "weight copy %s slack %.1f ps" $check $copy_slack]
  }
  puts $report [format "%-6s %-3s weight copy, %d read registers to %d weight registers: %s %6.1f ps at %s" \
    $stage $corner [llength $copy_sources] [llength $copy_registers] $check $copy_slack $copy_end]
}
close $report

# Print the summary
set report [open $report_file]
foreach line [split [string trimright [read $report] "\n"] "\n"] {
  puts "macro timing: $line"
}
close $report
foreach failure $failures {
  puts "macro timing: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "macro timing: $stage $corner PASS"
