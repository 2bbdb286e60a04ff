# Scan flip-flop swap

set previous_stage pdn
source [file dirname [file normalize [info script]]]/open.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find each scan twin in every threshold flavor
set twins [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    foreach {plain scan} $scan_twins {
      if {[regexp "^${plain}_ASAP7_75t_(\\w+)$" $name -> flavor]} {
        set twin [$db findMaster ${scan}_ASAP7_75t_$flavor]
        if {$twin eq "NULL"} {
          error "scan: $name has no scan twin"
        }
        dict set twins $name $twin
      }
    }
  }
}

# Swap every flip-flop
# SDFH and SDFL have the pins of DFFHQN and DFFLQN (CLK, D, QN) and add SE
# and SI, so the database cannot swap the master in place. A scan twin is
# made beside each flip-flop with its nets, and takes over its name. The
# timer warns that exceptions on the old instances do not carry over; the
# next stage reads the constraints again.
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $twins $name]} {
    set inst_name [$inst getName]
    set twin [odb::dbInst_create $block [dict get $twins $name] "${inst_name}_scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $twin rename $inst_name
    incr swapped
  } elseif {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
    lappend plain "[$inst getName] ($name)"
  }
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"
if {[llength $plain]} {
  puts "scan: registers without a scan twin:\n  [join $plain "\n  "]"
  error "scan: [llength $plain] registers can't be scanned"
}

write_db $results/scan.odb
