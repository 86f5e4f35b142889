source [file join [file dirname [info script]] util.tcl]

open_stage 3_1_global_place
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return {}
}

# clock port behind a flop's clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port behind [$iterm getName]"
}

# port or cell behind a net, through the buffers and inverter pairs that placement may have
# added, with a mark where the inverters are odd
proc source_of {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "~[$bterm getName]" : [$bterm getName]}]
      }
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return {}
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return [expr {$inverted ? "~$master" : $master}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# scan flops by clock, and the flops that stay off the chains
set domains {}
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm CLK] eq "NULL" || [$master isBlock] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL"} {
    lappend kept "[plain_name $inst] [$master getName]"
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] [list $inst {*}[center [$inst getBBox]]]
}
puts "flops off the chains: [llength $kept]"
foreach line $kept {
  puts "  $line"
}

# Each synchronizer's first stage shifts straight into its second, so that in every mode it
# feeds that flop alone, and no chain can end on it.
set stages {}
foreach flops [dict values $domains] {
  foreach flop $flops {
    set inst [lindex $flop 0]
    if {[regexp {^(.*)\.(first|second)(\$.*)?$} [plain_name $inst] -> prefix stage]} {
      dict set stages $prefix $stage $inst
    }
  }
}
set sync_pairs {}
dict for {prefix found} $stages {
  if {[dict exists $found first] && [dict exists $found second]} {
    dict set sync_pairs [dict get $found first] [dict get $found second]
    puts "synchronizer: [plain_name [dict get $found first]] -> [plain_name [dict get $found second]]"
  }
}

# chains per clock in proportion to its flops, the smaller clocks taking the last indices
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set sizes [lsort -integer -index 1 [lmap clock [dict keys $domains] {list $clock [llength [dict get $domains $clock]]}]]
set allotted {}
set left $chain_count
foreach entry [lrange $sizes 0 end-1] {
  lassign $entry clock size
  set count [expr {max(1, round(double($chain_count) * $size / $total))}]
  dict set allotted $clock $count
  incr left -$count
}
dict set allotted [lindex $sizes end 0] $left
set first_chain $chain_count
foreach entry $sizes {
  set clock [lindex $entry 0]
  incr first_chain -[dict get $allotted $clock]
  dict set first_index $clock $first_chain
}

# Each clock's flops are cut into equal bands by height, one chain a band. A band is swept
# in an odd number of passes, alternately east and west, so that every chain starts at the
# west end like the scan_in pins and ends at the east end like the scan_out pins.
set chains {}
dict for {clock flops} $domains {
  set count [dict get $allotted $clock]
  set flops [lsort -integer -index 2 $flops]
  set start 0
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set size [expr {[llength $flops] / $count + ($band < [llength $flops] % $count)}]
    lappend bands [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
  }

  # a first stage joins the band of its second
  dict for {first second} $sync_pairs {
    set from -1
    set to -1
    for {set band 0} {$band < $count} {incr band} {
      set members [lindex $bands $band]
      if {[set at [lsearch -exact -index 0 $members $first]] >= 0} {
        set from $band
        set entry [lindex $members $at]
      }
      if {[lsearch -exact -index 0 $members $second] >= 0} {
        set to $band
      }
    }
    if {$from >= 0 && $from != $to} {
      lset bands $from [lsearch -all -inline -not -exact -index 0 [lindex $bands $from] $first]
      lset bands $to [lsort -integer -index 2 [concat [lindex $bands $to] [list $entry]]]
    }
  }

  for {set band 0} {$band < $count} {incr band} {
    set members [lindex $bands $band]
    set size [llength $members]
    set xs [lmap flop $members {lindex $flop 1}]
    set ys [lmap flop $members {lindex $flop 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set pass_height [expr {sqrt(3.0 * $width * $height / $size)}]
    set passes [expr {max(1, 2 * int(round(($height / $pass_height - 1) / 2.0)) + 1)}]

    set order {}
    set pass_start 0
    for {set pass 0} {$pass < $passes} {incr pass} {
      set pass_size [expr {$size / $passes + ($pass < $size % $passes)}]
      set strip [lrange $members $pass_start [expr {$pass_start + $pass_size - 1}]]
      incr pass_start $pass_size
      set direction [expr {$pass % 2 ? "-decreasing" : "-increasing"}]
      lappend order {*}[lmap flop [lsort -integer -index 1 $direction $strip] {lindex $flop 0}]
    }

    # first stage just ahead of its second
    dict for {first second} $sync_pairs {
      set at [lsearch -exact $order $first]
      if {$at >= 0} {
        set order [lreplace $order $at $at]
        set order [linsert $order [lsearch -exact $order $second] $first]
      }
    }
    if {[dict exists $sync_pairs [lindex $order end]]} {
      error "chain $band of $clock ends on a synchronizer first stage"
    }

    set index [expr {[dict get $first_index $clock] + $band}]
    dict set chains $index [list $clock $passes $order]
  }
}

# the RTL tie on scan_out goes, with its buffers
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [driver_of $net]
  if {$driver eq {}} {
    continue
  }
  set source [source_of $net]
  if {![string match TIE* $source]} {
    error "scan_out\[$index\] is driven from $source, not from a tie"
  }
  $driver disconnect
}

# stitch in order, one buffer at each scan_out
set scan_en [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set core [$block getCoreArea]
set report {}
set ends {}
set lengths {}
set table [list [join {chain clock length inversions scan_in scan_out first last wire_um} \t]]
set order_table [list [join {chain position flop} \t]]
dict for {index chain} [lsort -integer -stride 2 -index 0 $chains] {
  lassign $chain clock passes order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous_at [center [[$block findBTerm "scan_in\[$index\]"] getBBox]]
  set inversions 0
  set wire 0
  set position 0
  foreach inst $order {
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
      }
    }
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_en
    set at [center [$inst getBBox]]
    incr wire [expr {abs([lindex $at 0] - [lindex $previous_at 0]) + abs([lindex $at 1] - [lindex $previous_at 1])}]
    set previous_at $at

    set output [$inst findITerm QN]
    if {$output ne "NULL"} {
      incr inversions
    } else {
      set output [$inst findITerm Q]
    }
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    lappend order_table [join [list $index $position [plain_name $inst]] \t]
    incr position
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [$port getNet]
  set port_at [center [$port getBBox]]
  set x [expr {min(max([lindex $port_at 0], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([lindex $port_at 1], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr wire [expr {abs([lindex $port_at 0] - [lindex $previous_at 0]) + abs([lindex $port_at 1] - [lindex $previous_at 1])}]

  set first [plain_name [lindex $order 0]]
  set last [plain_name [lindex $order end]]
  set length [llength $order]
  dict lappend lengths $clock $length
  set wire [format %.1f [um $wire]]
  lappend table [join [list $index $clock $length $inversions "scan_in\[$index\]" "scan_out\[$index\]" $first $last $wire] \t]
  lappend report [format "%5d  %-8s  %6d  %10d  %-8s  %6d  %9s" $index $clock $length $inversions \
    [expr {$inversions % 2 ? "inverted" : "true"}] $passes $wire]
  lappend ends [format "%5d  %s\n       %s" $index $first $last]
}

# Synthesis ties the test enable of the clock gates that it infers, which would stop their
# flops in shift. They take scan_en like the gates of the RTL.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set source [source_of [$enable getNet]]
  if {$source eq "scan_en"} {
    continue
  }
  if {![string match TIELO* $source]} {
    error "test enable of [plain_name $inst] comes from $source, neither scan_en nor a tie"
  }
  [$enable getNet] setDoNotTouch 0
  $enable disconnect
  $enable connect $scan_en
  incr opened
}

# buffers, inverters and ties left without a load
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [lsearch -inline -exact -index 1 [lmap iterm [$inst getITerms] {list $iterm [$iterm getIoType]}] OUTPUT]
    set net [[lindex $output 0] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}

# reports
set stream [open $results/scan_chains.tsv w]
puts $stream [join $table \n]
close $stream
set stream [open $reports/scan_order.tsv w]
puts $stream [join $order_table \n]
close $stream

set stream [open $results/scan_chains.txt w]
puts $stream "Scan chains of $design, stitched by location after global placement.\n"
puts $stream "chain  clock     length  inversions  scan_out  passes  wire (um)"
puts $stream [join $report \n]
puts $stream "\nchain  first and last flop"
puts $stream [join $ends \n]
puts $stream "\nflops off the chains (asynchronous clear, no scan twin)"
foreach line $kept {
  puts $stream "  $line"
}
puts $stream "\nsynchronizer stages, adjacent in their chain"
dict for {first second} $sync_pairs {
  puts $stream "  [plain_name $first] -> [plain_name $second]"
}
puts $stream "\nclock gates whose test enable was moved from a tie to scan_en: $opened"
close $stream

report_figure scan_chains [dict size $chains]
dict for {clock count} $allotted {
  report_figure scan_chains_$clock $count
  report_figure scan_length_max_$clock [tcl::mathfunc::max {*}[dict get $lengths $clock]]
  report_figure scan_length_min_$clock [tcl::mathfunc::min {*}[dict get $lengths $clock]]
}
report_figure scan_flops_off_chains [llength $kept]
report_figure scan_gates_opened $opened
report_figure scan_dead_cells_removed $removed
report_figure scan_en_loads [llength [$scan_en getITerms]]
save_stage 3_2_scan_stitch
