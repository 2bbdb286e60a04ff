# Clock tree report

# Read the flow settings
# FLOW_CONFIG names another release's settings, such as flow/1250/config.tcl.
set flow_config [file dirname [file normalize [info script]]]/../flow/config.tcl
if {[info exists env(FLOW_CONFIG)]} {
  set flow_config [file normalize $env(FLOW_CONFIG)]
}
source $flow_config
set results $env(RESULTS)
set mode $env(CLOCK_MODE)
set corner $env(CLOCK_CORNER)
set report_file $env(CLOCK_OUT)
set sdc_file [dict get $mode_sdc_files $mode]

# Sign-off bounds
# Registers on port paths stay within 30 ps of the mean arrival, and clock
# pins within 60 ps of slew at the typical corner.
set port_bound 30.0
set pin_slew_bound 60.0

# Read one corner
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/$sdc_file
set_propagated_clock [all_clocks]
source $rc_script
read_spef $results/final.spef

# Time without the flow's sign-off aim
set ::plain_timing 1
if {[info exists env(PNR_SETUP)] && $env(PNR_SETUP) ne ""} {
  source $env(PNR_SETUP)
}
puts "clocks: $mode mode at $corner on final.odb and final.spef"

# Find a clock-path transition limit
# The constraints may bound the slew on clock paths with
# set_max_transition -clock_path, which the slews below are held to.
set slew_limit ""
set sdc [open $project_dir/constraints/$sdc_file]
while {[gets $sdc line] >= 0} {
  if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+.*-clock_path} $line -> value]} {
    set slew_limit $value
  }
}
close $sdc

set report [open $report_file w]
set failures {}

# Mean of a list
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Latency of a clock pin
# The arrival of the active edge, midway between early and late, counted
# from that edge at the port.
proc latency {pin edge edge_time} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  expr {($late + $early) / 2.0 - $edge_time}
}

# Find the macros
set macro_cells [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_cells [get_full_name [get_cells [$inst getName]]] $inst
  }
}

# Registers on port paths
# Only the ports with a budget count, not the resets and test controls.
set port_cells [dict create]
set budget_inputs [get_ports -quiet {in_* ahb_* scan_in*}]
set budget_outputs [get_ports -quiet {in_ready out_* ahb_* scan_out*}]
foreach cell [get_fanout -from $budget_inputs -endpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to $budget_outputs -startpoints_only -only_cells] {
  dict set port_cells [get_full_name $cell] 1
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set half [expr {[get_property $clock period] / 2.0}]

  # Collect latencies at the registers and macros
  set registers {}
  set macros {}
  set ports {}
  foreach {edge pins edge_time} [list rise [all_registers -rise_clock $clock -edge_triggered -clock_pins] 0.0 \
      fall [all_registers -fall_clock $clock -edge_triggered -clock_pins] $half] {
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $macro_cells [get_full_name $cell]]} {
        continue
      }
      set value [latency $pin $edge $edge_time]
      lappend registers $value
      if {[dict exists $port_cells [get_full_name $cell]]} {
        lappend ports [list [get_full_name $pin] $value]
      }
    }
  }

  # Collect latencies at the macro clock pins
  dict for {cell_name inst} $macro_cells {
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {$pin ne "" && $name in [lmap each [get_property $pin clocks] {get_name $each}]} {
      lappend macros [list [get_full_name $pin] [latency $pin rise 0.0]]
    }
  }
  if {![llength $registers]} {
    lappend failures "$name reaches no register"
    continue
  }

  # Summarize the registers
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set average [mean $registers]
  puts $report [format "%-5s %-5s %-3s registers %5d  insertion %6.1f to %6.1f ps, mean %6.1f ps, skew %5.1f ps" \
    $mode $corner $name [llength $registers] $low $high $average [expr {$high - $low}]]

  # Compare the macros with the registers
  foreach entry $macros {
    lassign $entry pin value
    puts $report [format "%-5s %-5s %-3s macro     %-40s insertion %6.1f ps, %+6.1f ps from the mean" \
      $mode $corner $name $pin $value [expr {$value - $average}]]
  }

  # Hold port registers to the mean
  set worst 0.0
  set worst_pin ""
  foreach entry $ports {
    lassign $entry pin value
    if {abs($value - $average) > $worst} {
      set worst [expr {abs($value - $average)}]
      set worst_pin $pin
    }
  }
  puts $report [format "%-5s %-5s %-3s port registers %d, farthest %5.1f ps from the mean (%s), bound %.0f ps" \
    $mode $corner $name [llength $ports] $worst $worst_pin $port_bound]
  if {$worst > $port_bound} {
    lappend failures [format "%s at %s: port register %s is %.1f ps from the mean" $name $corner $worst_pin $worst]
  }
}

# Walk the clock networks
# From each clock port through buffers, inverters and clock gates to the
# clock pins of registers and macros.
set block [ord::get_db_block]
set network {}
set sinks {}
foreach clock [all_clocks] {
  set queue [list [[$block findBTerm [get_name $clock]] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend network $pin_name
        foreach driver [$inst getITerms] {
          if {[$driver isOutputSignal] && [$driver getNet] ne "NULL"} {
            lappend network "[$inst getName]/[[$driver getMTerm] getName]"
            lappend queue [$driver getNet]
          }
        }
      } else {
        lappend sinks $pin_name
      }
    }
  }
}

# Read the slews
set worst_network 0.0
set worst_sink 0.0
set slews {}
set over {}
foreach group {network sinks} {
  foreach pin_name [set $group] {
    set pin [get_pins $pin_name]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    lappend slews [list $pin_name $slew]
    if {$group eq "network"} {
      set worst_network [expr {max($worst_network, $slew)}]
    } else {
      set worst_sink [expr {max($worst_sink, $slew)}]
      if {$corner eq "TT" && $slew > $pin_slew_bound} {
        lappend over [format "%s %.1f ps" $pin_name $slew]
      }
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      lappend failures [format "%s slew %.1f ps over the clock-path limit of %s ps" $pin_name $slew $slew_limit]
    }
  }
}
set slowest [lsort -real -decreasing -index 1 $slews]
foreach entry [lrange $slowest 0 4] {
  puts $report [format "%-5s %-5s slew   %-50s %5.1f ps" $mode $corner {*}$entry]
}
puts $report [format "%-5s %-5s slews  %d tree pins, worst %5.1f ps; %d clock pins, worst %5.1f ps; clock-path limit %s" \
  $mode $corner [llength $network] $worst_network [llength $sinks] $worst_sink \
  [expr {$slew_limit eq "" ? "not set" : "$slew_limit ps"}]]
if {[llength $over]} {
  lappend failures "[llength $over] clock pins over $pin_slew_bound ps at TT: [join [lrange $over 0 4] {, }]"
}
close $report

# Print the summary
set report [open $report_file]
foreach line [split [string trimright [read $report] "\n"] "\n"] {
  puts "clocks: $line"
}
close $report
foreach failure $failures {
  puts "clocks: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "clocks: $mode $corner PASS"
