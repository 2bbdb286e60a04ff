# Path metric loop report

source [file dirname [file normalize [info script]]]/../flow/config.tcl

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set results [setting RESULTS ""]
set corner [setting LOOP_CORNER SS]
set stage [setting LOOP_STAGE dplace]
set spef [setting LOOP_SPEF ""]
set output_dir [setting LOOP_OUT $project_dir/build/loop]
set func_sdc [file normalize [setting LOOP_SDC $project_dir/constraints/tellurite_det.sdc]]
set shift_sdc [file normalize [setting LOOP_SHIFT_SDC $project_dir/constraints/tellurite_det_shift.sdc]]
set path_count [setting LOOP_PATHS 10]
set report_file $output_dir/loop_$corner.txt

# Loop registers and their data pin
set loop_pattern {u_acs.pm_q*}
set loop_name pm_q
set data_pin D

set failures {}
set report_lines {}

proc fail {message} {
  lappend ::failures $message
  puts "loop: FAIL $message"
}

proc report {args} {
  lappend ::report_lines [join $args ""]
}

# Name a list of objects briefly
proc brief_names {names} {
  set count [llength $names]
  if {$count <= 3} {
    return [join $names ", "]
  }
  return "[join [lrange $names 0 1] ", "] and [expr {$count - 2}] more"
}

# Write the report and stop
proc finish {} {
  global corner failures report_file report_lines
  set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
  set count [llength $failures]
  set tally "$count [expr {$count == 1 ? "failure" : "failures"}]"
  report ""
  if {[llength $failures]} {
    report "Failures"
    report ""
    foreach message $failures {
      report "* $message"
    }
    report ""
  }
  report "Result at $corner: $verdict ($tally)"
  file mkdir [file dirname $report_file]
  set channel [open $report_file w]
  puts $channel [join $report_lines \n]
  close $channel
  puts "loop: wrote $report_file"
  puts "loop: $verdict at $corner ($tally)"
  exit [expr {[llength $failures] ? 1 : 0}]
}

# Check the inputs
set checks_by_corner {SS {setup max} FF {setup max hold min}}
set def_file $results/$stage.def
report "Path metric loop at $corner, func mode"
report ""
if {![dict exists $checks_by_corner $corner]} {
  fail "corner $corner is not SS or FF"
}
foreach input [list $def_file $func_sdc $shift_sdc] {
  if {![file readable $input]} {
    fail "cannot read $input"
  }
}
if {$spef ne "" && ![file readable $spef]} {
  fail "cannot read $spef"
}
if {[llength $failures]} {
  finish
}

# Read the design at one corner
# Only this corner's libraries are read, because with several corners loaded
# the fast view would get the slow delays.
puts "loop: reading $def_file at $corner"
foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Read the func constraints as written
puts "loop: reading $func_sdc"
if {[catch {read_sdc $func_sdc} message]} {
  fail "read_sdc $func_sdc: $message"
  finish
}

# Set up parasitics
source $rc_script
if {$spef ne ""} {
  read_spef $spef
  set parasitics "from [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
report "Design        $def_file"
report "Constraints   $func_sdc"
report "Parasitics    $parasitics"
report "Libraries     $corner, with the derates and clock uncertainty of the constraints"

# Find the loop registers
set register_names [dict create]
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}
set registers {}
foreach cell [get_cells -quiet $loop_pattern] {
  if {[dict exists $register_names [get_full_name $cell]]} {
    lappend registers $cell
  }
}
puts "loop: [llength $registers] registers match $loop_pattern"
if {![llength $registers]} {
  fail "no register matches $loop_pattern"
  finish
}

# Sort the register pins
set clock_pins {}
set data_pins {}
set output_pins {}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      lappend clock_pins $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend output_pins $pin
    } elseif {[get_property $pin lib_pin_name] eq $data_pin} {
      lappend data_pins $pin
    }
  }
}
if {[llength $data_pins] != [llength $registers] || [llength $clock_pins] != [llength $registers]} {
  fail "expected one $data_pin pin and one clock pin on each of the [llength $registers] loop registers,\
    found [llength $data_pins] and [llength $clock_pins]"
  finish
}

# Find the loop clocks
set loop_clocks [dict create]
set loop_clock_sources [dict create]
foreach pin $clock_pins {
  foreach clock [get_property $pin clocks] {
    dict set loop_clocks [get_name $clock] 1
    foreach source [$clock sources] {
      dict set loop_clock_sources [get_full_name $source] 1
    }
  }
}
if {![dict size $loop_clocks]} {
  fail "no clock reaches the loop registers"
  finish
}

# Trace the loop cone
# Every arc is traced, disabled ones too, so that a disabled arc cannot hide
# a cell from the checks below. Other registers are dropped, because the scan
# chains put some of them in both cones although no loop path passes them.
puts "loop: tracing the cone between the loop registers"
set fanout_names [dict create]
foreach cell [get_fanout -from $output_pins -flat -only_cells -trace_arcs all] {
  dict set fanout_names [get_full_name $cell] 1
}
set loop_cells $registers
set loop_cell_names [dict create]
foreach cell $registers {
  dict set loop_cell_names [get_full_name $cell] register
}
foreach cell [get_fanin -to $data_pins -flat -only_cells -trace_arcs all] {
  set name [get_full_name $cell]
  if {[dict exists $fanout_names $name] && ![dict exists $register_names $name]} {
    lappend loop_cells $cell
    dict set loop_cell_names $name logic
  }
}

# Collect the loop pins, nets and masters
# Every pin of a loop cell counts for the exception check. The scan pins of the
# registers are left out of the path pins, because the func mode ties their
# enable low on purpose and no loop path uses them.
set loop_pin_names [dict create]
set path_pin_names [dict create]
set loop_net_names [dict create]
set loop_masters [dict create]
set slvt_cells 0
foreach cell $loop_cells {
  set master [get_property $cell ref_name]
  dict set loop_masters $master 1
  if {[string match *_SL $master]} {
    incr slvt_cells
  }
  set kind [dict get $loop_cell_names [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell] {
    set name [get_full_name $pin]
    dict set loop_pin_names $name 1
    if {$kind eq "register" && ![get_property $pin is_register_clock] \
      && [get_property $pin direction] ne "output" && [get_property $pin lib_pin_name] ne $data_pin} {
      continue
    }
    dict set path_pin_names $name 1
    foreach net [get_nets -quiet -of_objects $pin] {
      dict set loop_net_names [get_full_name $net] 1
    }
  }
}
set cone_count [llength $loop_cells]
set cone_share [expr {100.0 * $slvt_cells / $cone_count}]
puts [format "loop: cone of %d cells, %d of them SLVT (%.1f%%)" $cone_count $slvt_cells $cone_share]
report "Loop clock    [join [dict keys $loop_clocks] ", "]"
report [format "Loop cone     %d registers and %d logic cells, %d SLVT cells (%.1f%%)" \
  [llength $registers] [expr {$cone_count - [llength $registers]}] $slvt_cells $cone_share]
report ""

# Report the worst paths
# One path is taken per endpoint, so the table shows the worst endpoints.
set checks [dict get $checks_by_corner $corner]
report "Worst path to each of the $path_count worst endpoints. Cells count both registers."
report ""
report [format "%-6s %4s %10s %6s %6s  %-24s %-24s" Check Rank "Slack (ps)" Cells SLVT Startpoint Endpoint]
foreach {check delay} $checks {
  puts "loop: worst $check paths"
  set ends [find_timing_paths -from $registers -to $data_pins -path_delay $delay \
    -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    fail "no $check path from the loop registers to the loop registers"
    continue
  }
  set rank 0
  foreach end $ends {
    incr rank
    set cells [dict create]
    foreach point [get_property $end points] {
      set instance [[get_property $point pin] instance]
      if {$instance ne "NULL"} {
        dict set cells [get_full_name $instance] [get_property $instance ref_name]
      }
    }
    set slvt [llength [lsearch -all [dict values $cells] *_SL]]
    set start_name [regsub {\$.*} [get_full_name [[get_property $end startpoint] instance]] ""]
    set end_name [regsub {\$.*} [get_full_name [[get_property $end endpoint] instance]] ""]
    report [format "%-6s %4d %10.1f %6d %5.0f%%  %-24s %-24s" $check $rank [get_property $end slack] \
      [dict size $cells] [expr {100.0 * $slvt / [dict size $cells]}] $start_name $end_name]
  }
}
report ""

# Check that each endpoint is timed by one clock period
# The report lists unconstrained paths too. A loop path must sit in its
# clock's group and be captured one period after launch for setup and at
# the launch edge for hold.
set expected_ends [llength $data_pins]
report "Loop checks"
report ""
foreach {check delay} $checks {
  puts "loop: checking that every $check path of the loop is timed by the clock period"
  set paths_file $output_dir/loop_${corner}_$check.txt
  report_checks -from $registers -to $data_pins -path_delay $delay -unconstrained \
    -group_path_count [expr {10 * $expected_ends}] -endpoint_path_count 1 -format full -digits 3 > $paths_file
  set channel [open $paths_file]
  set text [read $channel]
  close $channel
  set blocks [lrange [split [string map [list "Startpoint:" \x01] $text] \x01] 1 end]
  set timed 0
  set wrong {}
  foreach block $blocks {
    set endpoint unknown
    regexp -line {^Endpoint: (\S+)} $block -> endpoint
    set endpoint [regsub {\$.*} $endpoint ""]
    if {![regexp -line {^Path Group: (.*)$} $block -> group]} {
      set group none
    }
    set edges [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock (\S+) \((?:rise|fall) edge\)} $block]
    if {![dict exists $loop_clocks $group] || [llength $edges] != 6} {
      lappend wrong "$endpoint (group $group)"
      continue
    }
    lassign $edges - launch_time launch_clock - capture_time capture_clock
    set period [get_property [get_clocks $capture_clock] period]
    set cycle [expr {$check eq "setup" ? $period : 0.0}]
    if {![dict exists $loop_clocks $launch_clock] || ![dict exists $loop_clocks $capture_clock] \
      || abs($capture_time - $launch_time - $cycle) > 0.001} {
      lappend wrong [format "%s (%s %.3f ps to %s %.3f ps)" $endpoint $launch_clock $launch_time \
        $capture_clock $capture_time]
      continue
    }
    incr timed
  }
  set line [format "%-6s %d of %d loop endpoints timed in group %s over one period, paths in %s" \
    $check $timed $expected_ends [join [dict keys $loop_clocks] ", "] [file tail $paths_file]]
  if {$timed == $expected_ends && ![llength $wrong]} {
    report "PASS $line"
  } else {
    report "FAIL $line"
    fail "$check: $timed of $expected_ends loop endpoints are timed over one period,\
      [llength $wrong] are not ([brief_names $wrong])"
  }
}

# Check for disabled arcs and constants on the loop
# A constant from case analysis, a set_disable_timing or a broken
# combinational loop shows up here as a disabled arc.
puts "loop: checking for disabled arcs on the loop"
with_output_to_variable text {
  report_disabled_edges
}
set disabled {}
set scan_arcs 0
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[llength $words] < 3} {
    continue
  }
  lassign $words first second third
  if {[dict exists $loop_cell_names $first]} {
    if {[dict exists $path_pin_names $first/$second] && [dict exists $path_pin_names $first/$third]} {
      lappend disabled "$first $second to $third ([lindex $words end])"
    } else {
      incr scan_arcs
    }
  } elseif {[dict exists $path_pin_names $second]} {
    lappend disabled "$first to $second ([lindex $words end])"
  } elseif {[dict exists $loop_pin_names $second]} {
    incr scan_arcs
  }
}
set line "[llength $disabled] disabled arcs on the loop paths"
if {![llength $disabled]} {
  report "PASS $line"
} else {
  report "FAIL $line"
  fail "disabled arcs on the loop: [brief_names $disabled]"
}
report "     $scan_arcs disabled arcs on the scan pins of the loop registers, which no loop path uses"

# Parse the constraint files
# Each file is run in an interpreter of its own, in which every SDC command
# only records its arguments. The object queries run on the design, so each
# exception is checked against the loop with the objects it really names.
set exception_commands {
  set_false_path set_multicycle_path set_max_delay set_min_delay set_disable_timing set_clock_groups
  set_case_analysis set_logic_zero set_logic_one set_logic_dc group_path set_data_check set_sense
  set_clock_sense
}
set path_exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay group_path set_data_check}
set clock_commands {create_clock create_generated_clock}
set other_commands {
  set_clock_uncertainty set_clock_latency set_clock_transition set_propagated_clock set_clock_gating_check
  set_load set_driving_cell set_drive set_input_transition set_timing_derate set_input_delay set_output_delay
  set_max_fanout set_max_transition set_max_capacitance set_min_capacitance set_fanout_load set_units
  set_operating_conditions set_wire_load_model set_wire_load_mode set_max_area current_design
  set_ideal_network set_ideal_latency set_ideal_transition set_resistance set_port_fanout_number
  set_max_time_borrow set_min_pulse_width set_hierarchy_separator
}
set object_queries {
  get_pins get_cells get_nets get_ports get_lib_cells get_lib_pins all_inputs all_outputs all_registers
}

# Record one command of a constraint file
proc record_constraint {command frame words} {
  global file_clocks file_exceptions clock_commands exception_commands
  set where [expr {[dict exists $frame line] ? [dict get $frame line] : "?"}]
  set source_file [expr {[dict exists $frame file] ? [file tail [dict get $frame file]] : "?"}]
  set text [expr {[dict exists $frame cmd] ? [dict get $frame cmd] : $command}]
  if {$command in $clock_commands} {
    set name ""
    set sources {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {$word eq "-name"} {
        set name [lindex $words [incr index]]
      } elseif {$word in {-period -waveform -source -master_clock -divide_by -multiply_by -edges -edge_shift -duty_cycle -comment}} {
        incr index
      } elseif {![string match -* $word]} {
        foreach item $word {
          if {[regexp {^_[0-9a-f]+_p_\w+$} $item]} {
            set item [get_full_name $item]
          }
          lappend sources $item
        }
      }
    }
    if {$name eq ""} {
      set name [lindex $sources 0]
    }
    dict set file_clocks $name $sources
  } elseif {$command in $exception_commands} {
    lappend file_exceptions [dict create file $source_file line $where command $command text $text words $words]
  }
  return ""
}

# Match clock patterns against the clocks the file created
proc file_get_clocks {args} {
  global file_clocks
  set found {}
  foreach word $args {
    if {[string match -* $word]} {
      continue
    }
    foreach pattern $word {
      foreach name [dict keys $file_clocks] {
        if {[string match $pattern $name]} {
          lappend found clock:$name
        }
      }
    }
  }
  return [lsort -unique $found]
}

proc file_all_clocks {} {
  global file_clocks
  return [lmap name [dict keys $file_clocks] {string cat clock: $name}]
}

# Describe the objects of one argument
proc describe_objects {value} {
  global file_clocks loop_cell_names loop_pin_names loop_net_names loop_masters
  set objects {}
  if {[catch {llength $value}]} {
    set value [list $value]
  }
  foreach item $value {
    set type ""
    if {[regexp {^clock:(.*)$} $item -> name]} {
      set type clock
    } elseif {[regexp {^_[0-9a-f]+_p_(\w+)$} $item -> swig_type]} {
      set name [get_full_name $item]
      set types {Pin pin Instance cell Net net Port port LibertyCell lib_cell LibertyPort lib_pin Clock clock}
      set type [expr {[dict exists $types $swig_type] ? [dict get $types $swig_type] : $swig_type}]
    } elseif {[string is double -strict $item]} {
      continue
    } elseif {[dict exists $file_clocks $item]} {
      set name $item
      set type clock
    } else {
      set name $item
      foreach {query found_type} {get_pins pin get_cells cell get_ports port get_nets net} {
        if {[llength [$query -quiet $item]]} {
          set type $found_type
          break
        }
      }
      if {$type eq ""} {
        set type unresolved
      }
    }
    set on_loop 0
    switch $type {
      pin {set on_loop [dict exists $loop_pin_names $name]}
      cell {set on_loop [dict exists $loop_cell_names $name]}
      net {set on_loop [dict exists $loop_net_names $name]}
      lib_cell {set on_loop [dict exists $loop_masters [file tail $name]]}
      lib_pin {set on_loop [dict exists $loop_masters [lindex [split $name /] end-1]]}
    }
    lappend objects [list $type $name $on_loop]
  }
  return $objects
}

# Summarize objects by type
proc summarize_objects {objects} {
  set by_type [dict create]
  foreach object $objects {
    lassign $object type name
    dict lappend by_type $type $name
  }
  set parts {}
  dict for {type names} $by_type {
    set label [expr {[llength $names] == 1 ? $type : "${type}s"}]
    lappend parts "[llength $names] $label ([brief_names $names])"
  }
  return [join $parts ", "]
}

# Check the exceptions of one file against the loop
proc check_exceptions {} {
  global file_clocks file_exceptions loop_clocks loop_clock_sources loop_name path_exceptions
  set file_loop_clocks [dict create]
  dict for {name sources} $file_clocks {
    if {[dict exists $loop_clocks $name]} {
      dict set file_loop_clocks $name 1
    }
    foreach source $sources {
      if {[dict exists $loop_clock_sources $source]} {
        dict set file_loop_clocks $name 1
      }
    }
  }
  set value_counts {set_multicycle_path 1 set_max_delay 1 set_min_delay 1 set_case_analysis 1 set_data_check 1}
  set skipped_options {-comment -name -weight -critical_range -pulse -type}
  set touching 0
  foreach exception $file_exceptions {
    set command [dict get $exception command]
    set words [dict get $exception words]
    set values [expr {[dict exists $value_counts $command] ? [dict get $value_counts $command] : 0}]
    set lists [dict create]
    set flags {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      if {[regexp {^-(?:rise_|fall_)?(from|to|through)$} $word -> key]} {
        set value [lindex $words [incr index]]
        if {$command eq "set_disable_timing"} {
          lappend flags "$word $value"
          continue
        }
        dict lappend lists $key [describe_objects $value]
      } elseif {$word in {-group -clocks -clock}} {
        dict lappend lists clocks [describe_objects [lindex $words [incr index]]]
      } elseif {$word in $skipped_options} {
        incr index
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        lappend flags $word
      } elseif {$values > 0} {
        lappend flags $word
        incr values -1
      } else {
        dict lappend lists objects [describe_objects $word]
      }
    }

    # Find loop objects and clocks
    set named {}
    set on_loop_objects {}
    set reasons {}
    set clock_named 0
    dict for {key groups} $lists {
      foreach group $groups {
        foreach object $group {
          lassign $object type name on_loop
          lappend named $object
          if {$on_loop} {
            lappend on_loop_objects $object
          }
          if {$type eq "unresolved"} {
            lappend reasons "names $name, which matches no object"
          }
          if {$type eq "clock" && [dict exists $file_loop_clocks $name]} {
            set clock_named 1
            if {$command eq "set_clock_groups"} {
              lappend reasons "puts the loop clock $name in a clock group"
            }
          }
        }
      }
    }
    if {[llength $on_loop_objects]} {
      lappend reasons "names [summarize_objects [lsort -unique $on_loop_objects]] of the loop"
    }
    if {[string first $loop_name [dict get $exception text]] >= 0} {
      lappend reasons "names $loop_name"
    }

    # Check whether the exception covers loop paths by object or by clock
    if {$command in $path_exceptions} {
      set covers 1
      foreach key {from to through} {
        if {![dict exists $lists $key]} {
          continue
        }
        foreach group [dict get $lists $key] {
          set hit 0
          foreach object $group {
            lassign $object type name on_loop
            if {$on_loop || ($type eq "clock" && $key ne "through" && [dict exists $file_loop_clocks $name])} {
              set hit 1
            }
          }
          if {!$hit} {
            set covers 0
          }
        }
      }
      if {$covers} {
        lappend reasons "covers the loop paths"
      }
    }

    set verdict [expr {[llength $reasons] ? "FAIL" : "ok"}]
    set where "[dict get $exception file]:[dict get $exception line]"
    report [format "%-4s %s %s %s" $verdict $where $command [join $flags " "]]
    report "       objects: [expr {[llength $named] ? [summarize_objects [lsort -unique $named]] : "none"}]"
    if {$clock_named && ![llength $reasons]} {
      report "       names the loop clock, but its other end is apart from the loop"
    }
    if {[llength $reasons]} {
      set reasons [lsort -unique $reasons]
      report "       [join $reasons "; "]"
      fail "$where $command [join $reasons "; "]"
      incr touching
    }
  }
  return $touching
}

report ""
report "Exceptions in the constraint files"
foreach sdc_file [list $func_sdc $shift_sdc] {
  puts "loop: parsing $sdc_file"
  set file_clocks [dict create]
  set file_exceptions {}
  interp create sdc_reader
  foreach command $object_queries {
    interp alias sdc_reader $command {} $command
  }
  interp alias sdc_reader get_clocks {} file_get_clocks
  interp alias sdc_reader all_clocks {} file_all_clocks
  interp alias sdc_reader record_constraint {} record_constraint
  foreach command [concat $clock_commands $exception_commands $other_commands] {
    sdc_reader eval [list proc $command args "record_constraint $command \[info frame -1\] \$args"]
  }
  set parsed [expr {![catch {sdc_reader eval [list source $sdc_file]} message options]}]
  interp delete sdc_reader
  report ""
  report "[file tail $sdc_file]: [llength $file_exceptions] exception commands, clocks [join [dict keys $file_clocks] ", "]"
  if {!$parsed} {
    set where "[file tail $sdc_file] line ?"
    if {[regexp {\(file "([^"]+)" line (\d+)\)} [dict get $options -errorinfo] -> bad_file bad_line]} {
      set where "[file tail $bad_file] line $bad_line"
    }
    report "FAIL $where cannot be parsed: $message"
    fail "$where cannot be parsed: $message"
  }
  set touching [check_exceptions]
  puts "loop: [llength $file_exceptions] exceptions in [file tail $sdc_file], $touching on the loop"
}

finish
