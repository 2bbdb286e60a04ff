# Worst slack of each port group

# Read the flow settings
# FLOW_CONFIG names another release's settings, such as flow/1250/config.tcl.
set flow_config [file dirname [file normalize [info script]]]/../flow/config.tcl
if {[info exists env(FLOW_CONFIG)]} {
  set flow_config [file normalize $env(FLOW_CONFIG)]
}
source $flow_config
set side $env(PORTS_SIDE)
set mode $env(PORTS_MODE)
set corner $env(PORTS_CORNER)
set output $env(PORTS_OUT)

foreach lib [concat $cell_libs($corner) $macro_libs] {
  read_liberty $lib
}

# Read the flow's layout with the project's constraints
# As in the views, the parasitics come before the constraints, so that the
# port budgets pick their reference register on the extracted wires.
if {$side eq "flow"} {
  set results $env(RESULTS)
  set spef $results/final.spef
  read_db $results/final.odb
  source $rc_script
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $project_dir/constraints/[dict get $mode_sdc_files $mode]
  read_spef $spef
  set ::plain_timing 1
  if {[info exists env(PNR_SETUP)] && $env(PNR_SETUP) ne ""} {
    source $env(PNR_SETUP)
  }
}

# Read the hand-off folder alone
# Only the kit's libraries come from outside it.
if {$side eq "handoff"} {
  set handoff $env(HANDOFF)
  read_verilog $handoff/$design_top.v
  link_design $design_top
  read_sdc $handoff/${design_top}_${mode}_$corner.sdc
  read_spef $handoff/${design_top}_$corner.spef
}

# Find the worst slack of a set of paths
# A path through an SRAM macro is marked, since the macros have a typical
# view only.
proc worst {args} {
  set worst ""
  set macro 0
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set macro 0
      foreach point [get_property $path points] {
        set instance [[get_property $point pin] instance]
        if {$instance ne "NULL" && [string match fakeram* [get_property $instance ref_name]]} {
          set macro 1
        }
      }
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.3f%s $worst [expr {$macro ? "*" : ""}]]
}

# Time each group with and without clock reconvergence credit
set groups {in in_* out out_* ahb ahb_* scan scan_* reset {rst_n hresetn}}
set lines {}
foreach credit {1 0} {
  set ::sta_crpr_enabled $credit
  foreach {group pattern} $groups {
    foreach direction {input output} {
      set ports [get_ports -quiet $pattern -filter "direction == $direction"]
      if {![llength $ports]} {
        continue
      }
      set key [expr {$direction eq "input" ? "-from" : "-to"}]
      foreach {check delay} {setup max hold min} {
        dict set lines "$group\t$direction\t$check" $credit [worst $key $ports -path_delay $delay]
      }
    }
  }
}
set channel [open $output w]
dict for {key values} $lines {
  puts $channel "$key\t[dict get $values 1]\t[dict get $values 0]"
}
close $channel
puts "ports: $side $mode at $corner, [dict size $lines] group slacks in $output"
