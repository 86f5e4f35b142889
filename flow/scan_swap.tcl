source [file join [file dirname [info script]] util.tcl]

open_stage 2_1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# one low tie for SI and SE until the chains are stitched
set tie_master [$db findMaster $tie_low_cell]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set inverter_master [$db findMaster $inverter_cell]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  set twin [scan_twin $master]
  if {$twin eq {}} {
    lappend kept "[$inst getName] [$master getName]"
    continue
  }
  lassign $twin twin_master needs_inverter

  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan
  }

  dict for {pin net} $connections {
    switch $pin {
      Q { [$scan findITerm QN] connect $net }
      D {
        if {$needs_inverter} {
          set inverted [odb::dbNet_create $block ${name}_d_n]
          set inverter [odb::dbInst_create $block $inverter_master ${name}_d_inv]
          [$inverter findITerm A] connect $net
          [$inverter findITerm Y] connect $inverted
          [$scan findITerm D] connect $inverted
          if {$group ne "NULL"} {
            $group addInst $inverter
          }
        } else {
          [$scan findITerm D] connect $net
        }
      }
      default { [$scan findITerm $pin] connect $net }
    }
  }
  [$scan findITerm SI] connect $tie_net
  [$scan findITerm SE] connect $tie_net
  incr swapped
}

$tie_net setDoNotTouch 1
$tie setDoNotTouch 1

set stream [open $reports/non_scan_flops.txt w]
puts $stream [join $kept "\n"]
close $stream
report_figure scan_flops $swapped
report_figure non_scan_flops [llength $kept]
save_stage 2_2_scan_swap
