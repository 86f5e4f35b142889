source [file join [file dirname [info script]] finish.tcl]

set from [expr {[info exists ::env(ORDER_FROM)] ? $::env(ORDER_FROM) : "4_1_tree"}]
if {[file extension $from] ne ".odb"} {
  set from $results/$from.odb
}
set ::clock_tree_built 1
open_corner_stage $from
estimate_parasitics -placement
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return {}
}

proc output_of {flop} {
  set output [$flop findITerm QN]
  if {$output eq "NULL"} {
    set output [$flop findITerm Q]
  }
  return $output
}

proc centre_of {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_at {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [centre_of [[$iterm getInst] getBBox]]
  }
  return [list [um $x] [um $y]]
}

proc is_spare {inst} {
  return [string match spare_c* [$inst getName]]
}

# flop or port behind a scan input, through buffers and inverters, and the inverters passed
proc link_source {iterm} {
  set net [$iterm getNet]
  set inverters 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverters]
      }
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list [$inst getName] $inverters]
    }
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr inverters
    } elseif {![string match BUF* $master]} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is driven through $master"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}

# clock port and tree pins behind a clock pin, nearest first
proc clock_path {iterm} {
  set net [$iterm getNet]
  set pins {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $pins]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      break
    }
    set inst [$driver getInst]
    lappend pins "[$inst getName]/[[$driver getMTerm] getName]"
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port behind [[$iterm getInst] getName]"
}

# arrivals at FF of the rising and falling transition at a pin, early and late, in ps, for the
# clock edge that the sinks take
dict for {corner process} $corners {
  if {$process eq "FF"} {
    set fast_corner $corner
  }
}
proc fast_arrivals {pin_name} {
  global fast_corner
  with_output_to_variable text [list report_arrival -scene $fast_corner -digits 3 [get_pins $pin_name]]
  if {![regexp {\(\S+ \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    error "no arrival at $pin_name"
  }
  return [list $rise_early $rise_late $fall_early $fall_late]
}

proc clock_arrival {pin_name} {
  lassign [fast_arrivals $pin_name] rise_early rise_late fall_early fall_late
  if {[string is double -strict $rise_early]} {
    return [list $rise_early $rise_late]
  }
  return [list $fall_early $fall_late]
}

# chains as they stand, from each scan_in to its scan_out buffer
set next {}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  lassign [link_source [$inst findITerm SI]] source
  if {[dict exists $next $source]} {
    error "$source drives the scan inputs of both [dict get $next $source] and [$inst getName]"
  }
  dict set next $source [$inst getName]
  dict set flops [$inst getName] $inst
}
set chain_count [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set chains {}
set visited 0
for {set index 0} {$index < $chain_count} {incr index} {
  set buffer [$block findInst scan_out_buffer_$index]
  if {$buffer eq "NULL"} {
    error "no scan_out_buffer_$index"
  }
  lassign [link_source [$buffer findITerm A]] tail
  set order {}
  set at "scan_in\[$index\]"
  while {[dict exists $next $at]} {
    set at [dict get $next $at]
    lappend order $at
  }
  if {$at ne $tail} {
    error "chain $index runs from scan_in\[$index\] to $at, but scan_out_buffer_$index takes $tail"
  }
  incr visited [llength $order]
  dict set chains $index $order
}
if {$visited != [dict size $flops]} {
  error "[dict size $flops] scan flops, $visited of them on the chains"
}

# The chains must hold the flops that the chain list and order report give them. Only what
# an ordering keeps is compared, so that the step can run again on its own output files.
proc read_table {path} {
  set stream [open $path]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  set columns [split [lindex $lines 0] \t]
  return [lmap line [lrange $lines 1 end] {
    set row {}
    foreach column $columns value [split $line \t] {
      dict set row $column $value
    }
    set row
  }]
}
set listed {}
foreach row [read_table $results/scan_chains.tsv] {
  dict set listed [dict get $row chain] $row
}
set members {}
foreach row [read_table $reports/scan_order.tsv] {
  dict lappend members [dict get $row chain] [dict get $row flop]
}
if {[dict size $listed] != $chain_count || [dict size $members] != $chain_count} {
  error "the chain list and order report do not both describe the $chain_count chains of the layout"
}
dict for {index order} $chains {
  set row [dict get $listed $index]
  if {[llength $order] != [dict get $row length] || [lsort [lmap name $order {string map {\\ {}} $name}]] ne
      [lsort [dict get $members $index]]} {
    error "chain $index of the layout does not hold the flops of scan_chains.tsv and scan_order.tsv"
  }
}

proc spare_count {} {
  return [llength [lsearch -all -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] spare_c*]]
}
set spares_before [spare_count]

# place, clock and tree of every member
# A link needs hold repair where its rise takes more than the launch flop's room, which is its
# clock-to-output delay at FF less hold_need: the 10 ps hold uncertainty, the repair margin, and
# 9 ps for the scan input's hold time (5 to 8 ps at FF) and what the estimate misses.
set hold_need [expr {10.0 + $hold_margin + 9.0}]
set spread {}
set id 0
dict for {index order} $chains {
  set clock {}
  foreach name $order {
    set inst [dict get $flops $name]
    lassign [clock_path [$inst findITerm CLK]] root pins
    if {$clock eq {}} {
      set clock $root
    } elseif {$root ne $clock} {
      error "chain $index holds flops of both $clock and $root"
    }
    set ancestors {}
    foreach pin $pins {
      if {![dict exists $spread $pin]} {
        lassign [clock_arrival $pin] early late
        dict set spread $pin [expr {$late - $early}]
      }
      dict set ancestors $pin [dict get $spread $pin]
    }
    lassign [clock_arrival [$inst getName]/CLK] early late
    lassign [pin_at [$inst findITerm SI]] x y
    set flop_id($name) $id
    set flop_name($id) $name
    set flop_data($id) [list $x $y $early $late $pins $ancestors]
    set flop_out($id) [pin_at [output_of $inst]]
    set flop_centre($id) [centre_of [$inst getBBox]]
    set output [$inst getName]/[[[output_of $inst] getMTerm] getName]
    set flop_slack($id) [get_property [get_pins $output] slack_max]
    lassign [fast_arrivals $output] output_rise output_rise_late output_fall
    set flop_room($id) [expr {min($output_rise, $output_fall) - $early - $hold_need}]
    incr id
  }
  if {$clock ne [dict get $listed $index clock]} {
    error "chain $index is clocked by $clock, scan_chains.tsv says [dict get $listed $index clock]"
  }
  dict set chain_clock $index $clock
}

# scan ports, with no clock
dict for {index order} $chains {
  foreach {port kind} [list "scan_in\[$index\]" in "scan_out\[$index\]" out] {
    lassign [centre_of [[$block findBTerm $port] getBBox]] x y
    set port_id($kind,$index) $id
    set flop_name($id) $port
    set flop_data($id) [list $x $y 0.0 0.0 {} {}]
    set flop_out($id) [list $x $y]
    set flop_centre($id) [list $x $y]
    incr id
  }
}

# A link's rise is the capture flop's late arrival at FF less the launch flop's early arrival,
# less the early-late spread at the last tree pin the two share. That is the skew which the
# hold check sees once reconvergence pessimism is removed. Two flops of one leaf buffer differ
# by their leaf wires, and two flops of distant branches by the derate of both branches.
proc rise {from to} {
  global flop_data flop_name
  lassign $flop_data($from) from_x from_y early from_late from_pins ancestors
  lassign $flop_data($to) to_x to_y to_early late to_pins
  if {![llength $from_pins] || ![llength $to_pins]} {
    return 0.0
  }
  foreach pin $to_pins {
    if {[dict exists $ancestors $pin]} {
      return [expr {$late - $early - [dict get $ancestors $pin]}]
    }
  }
  error "$flop_name($from) and $flop_name($to) share no clock tree pin"
}

# hold repair that a link would need, in ps
proc shortfall {from to} {
  global flop_room
  if {![info exists flop_room($from)]} {
    return 0.0
  }
  return [expr {[rise $from $to] - $flop_room($from)}]
}

proc distance {from to} {
  global flop_data flop_out
  lassign $flop_out($from) x0 y0
  lassign $flop_data($to) x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Cost of a link in microns of wire. A link that would need hold repair costs 10 um more, and
# 2 um for each ps of repair, so that a detour of a few microns is taken to save a hold cell.
# Links longer than long_link were buffered by the placement repair, and no repair of slew or
# load runs again before the hold repair, so such a link is kept as it is and no new one is
# made. A flop whose output has less setup slack than setup_guard gets no longer scan wire than
# it has now, so that its paths keep their timing.
set repair_link_cost 10.0
set repair_ps_cost 2.0
set long_link 20.0
set setup_guard 50.0
set present_links {}
proc link_cost {from to} {
  global cost_of repair_link_cost repair_ps_cost long_link present_links flop_reach
  set key $from,$to
  if {![info exists cost_of($key)]} {
    set length [distance $from $to]
    set excess [shortfall $from $to]
    if {($length > $long_link || ([info exists flop_reach($from)] && $length > $flop_reach($from)))
        && ![dict exists $present_links $key]} {
      set cost_of($key) 1e9
    } else {
      set cost_of($key) [expr {$length + ($excess > 0 ? $repair_link_cost + $repair_ps_cost * $excess : 0.0)}]
    }
  }
  return $cost_of($key)
}

# Each synchronizer's first stage shifts straight into its second, in every mode, so the two
# move as one unit and no chain can end on a first stage.
set pairs {}
set stages {}
dict for {name inst} $flops {
  if {[regexp {^(.*)\.(first|second)(\$.*)?$} [plain_name $inst] -> prefix stage]} {
    dict set stages $prefix $stage $name
  }
}
dict for {prefix found} $stages {
  if {[dict exists $found first] && [dict exists $found second]} {
    dict set pairs [dict get $found first] [dict get $found second]
  }
}

# units of each chain in the present order, each a list of flop ids
set units {}
dict for {index order} $chains {
  set list {}
  for {set at 0} {$at < [llength $order]} {incr at} {
    set name [lindex $order $at]
    if {[dict exists $pairs $name]} {
      if {[lindex $order $at+1] ne [dict get $pairs $name]} {
        error "synchronizer stage $name is not followed by [dict get $pairs $name] in chain $index"
      }
      lappend list [list $flop_id($name) $flop_id([lindex $order $at+1])]
      incr at
    } else {
      lappend list [list $flop_id($name)]
    }
  }
  dict set units $index $list
}

# nearest units of the same chain, found on a grid
set neighbour_count 12
proc nearest_units {list} {
  global flop_data neighbour_count
  set xs {}
  set ys {}
  foreach unit $list {
    lassign $flop_data([lindex $unit 0]) x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set pitch [expr {sqrt($width * $height * $neighbour_count / [llength $list])}]
  foreach unit $list x $xs y $ys {
    lappend bins([expr {int($x / $pitch)}],[expr {int($y / $pitch)}]) $unit
  }
  set found {}
  foreach unit $list x $xs y $ys {
    set column [expr {int($x / $pitch)}]
    set row [expr {int($y / $pitch)}]
    set candidates {}
    for {set ring 0} {[llength $candidates] <= $neighbour_count && $ring < 64} {incr ring} {
      for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
        for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
          if {max(abs($i - $column), abs($j - $row)) == $ring && [info exists bins($i,$j)]} {
            lappend candidates {*}$bins($i,$j)
          }
        }
      }
    }
    set ranked {}
    foreach other $candidates {
      if {$other ne $unit} {
        lappend ranked [list [distance [lindex $unit 0] [lindex $other 0]] $other]
      }
    }
    set ranked [lrange [lsort -real -index 0 $ranked] 0 $neighbour_count-1]
    dict set found $unit [lmap entry $ranked {lindex $entry 1}]
  }
  return $found
}

# Or-opt from the present sweep: a run of up to segment_units units moves to beside one of the
# nearest units of its ends wherever that lowers the chain's cost. Starting from the sweep keeps
# the wire close to it, and every move lowers the sum of wire and repair cost.
set segment_units 10
set pass_limit 6
proc improve {sequence nearest} {
  global segment_units pass_limit
  set length [llength $sequence]
  for {set at 0} {$at < $length} {incr at} {
    set position([lindex $sequence $at]) $at
  }
  set moves 0
  for {set pass 0} {$pass < $pass_limit} {incr pass} {
    set moved 0
    for {set i 1} {$i < $length - 1} {incr i} {
      for {set size 1} {$size <= $segment_units && $i + $size < $length} {incr size} {
        set end [expr {$i + $size - 1}]
        set head [lindex $sequence $i 0]
        set tail [lindex $sequence $end end]
        set before [lindex $sequence $i-1 end]
        set after [lindex $sequence $i+$size 0]
        set gain [expr {[link_cost $before $head] + [link_cost $tail $after] - [link_cost $before $after]}]
        if {$gain <= 1e-6} {
          continue
        }
        set best {}
        set best_cost $gain
        foreach neighbour [concat [dict get $nearest [lindex $sequence $i]] [dict get $nearest [lindex $sequence $end]]] {
          set k $position($neighbour)
          foreach j [list $k [expr {$k + 1}]] {
            if {$j < 1 || $j > $length - 1 || ($j >= $i && $j <= $i + $size)} {
              continue
            }
            set left [lindex $sequence $j-1 end]
            set right [lindex $sequence $j 0]
            if {[distance $left $head] + [distance $tail $right] - [link_cost $left $right] >= $best_cost} {
              continue
            }
            set cost [expr {[link_cost $left $head] + [link_cost $tail $right] - [link_cost $left $right]}]
            if {$cost < $best_cost - 1e-6} {
              set best $j
              set best_cost $cost
            }
          }
        }
        if {$best eq {}} {
          continue
        }
        set segment [lrange $sequence $i $end]
        set sequence [lreplace $sequence $i $end]
        set j [expr {$best > $i ? $best - $size : $best}]
        set sequence [linsert $sequence $j {*}$segment]
        for {set at [expr {min($i, $j)}]} {$at <= max($i, $j) + $size - 1} {incr at} {
          set position([lindex $sequence $at]) $at
        }
        incr moved
        break
      }
    }
    incr moves $moved
    if {!$moved} {
      break
    }
  }
  return [list $sequence $moves]
}

proc link_figures {sequence} {
  set wire 0.0
  set counts {0 0 0 0}
  set ids [concat {*}$sequence]
  foreach from [lrange $ids 0 end-1] to [lrange $ids 1 end] {
    set wire [expr {$wire + [distance $from $to]}]
  }
  foreach from [lrange $ids 1 end-2] to [lrange $ids 2 end-1] {
    set rise [rise $from $to]
    set values [list $rise $rise $rise [shortfall $from $to]]
    set counts [lmap count $counts value $values limit {0 5 10 0} {expr {$count + ($value > $limit)}}]
  }
  return [list $wire {*}$counts]
}

set ordered {}
set table [list [join {chain clock links wire_before_um wire_after_um rise_0_before rise_0_after \
  rise_5_before rise_5_after rise_10_before rise_10_after repair_before repair_after moves} \t]]
set totals [dict create wire 0.0 rise_0 0 rise_5 0 rise_10 0 repair 0]
set totals [dict create before $totals after $totals]
dict for {index list} $units {
  set sequence [list [list $port_id(in,$index)] {*}$list [list $port_id(out,$index)]]
  foreach left [lrange $sequence 0 end-1] right [lrange $sequence 1 end] {
    set from [lindex $left end]
    dict set present_links $from,[lindex $right 0] 1
    if {[info exists flop_slack($from)] && [string is double -strict $flop_slack($from)]
        && $flop_slack($from) < $setup_guard} {
      set flop_reach($from) [distance $from [lindex $right 0]]
    }
  }
  set figures_before [link_figures $sequence]
  lassign [improve $sequence [nearest_units $list]] sequence moves
  set figures_after [link_figures $sequence]
  dict set ordered $index [lmap id [concat {*}[lrange $sequence 1 end-1]] {set flop_name($id)}]

  set row [list $index [dict get $chain_clock $index] [expr {[llength [dict get $chains $index]] - 1}]]
  lappend row [format %.1f [lindex $figures_before 0]] [format %.1f [lindex $figures_after 0]]
  foreach count_before [lrange $figures_before 1 end] count_after [lrange $figures_after 1 end] {
    lappend row $count_before $count_after
  }
  lappend table [join [lappend row $moves] \t]
  foreach side {before after} values [list $figures_before $figures_after] {
    foreach column {wire rise_0 rise_5 rise_10 repair} value $values {
      dict set totals $side $column [expr {[dict get $totals $side $column] + $value}]
    }
  }
}

# the new order must hold the same flops of one clock, the pairs adjacent
dict for {index order} $ordered {
  set present [dict get $chains $index]
  if {[lsort $order] ne [lsort $present]} {
    error "chain $index would change its members"
  }
  dict for {first second} $pairs {
    set at [lsearch -exact $order $first]
    if {$at >= 0 && [lindex $order $at+1] ne $second} {
      error "chain $index would part $first from $second"
    }
  }
}

# The buffers that placement put on the long wire to a scan_out buffer stay with it, so the new
# last flop takes the input of the first of them.
proc tail_entry {pin} {
  while 1 {
    set net [$pin getNet]
    set driver [driver_of $net]
    if {$driver eq {} || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      return $pin
    }
    set inst [$driver getInst]
    if {[is_spare $inst] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      return $pin
    }
    set pin [$inst findITerm A]
  }
}

# rewire every scan input whose predecessor changed
set old_nets {}
set relinked {}
dict for {index order} $ordered {
  set head [[[dict get $flops [lindex [dict get $chains $index] 0]] findITerm SI] getNet]
  set buffer [$block findInst scan_out_buffer_$index]
  set previous "scan_in\[$index\]"
  dict set relinked $index 0
  set pins [lmap name $order {[dict get $flops $name] findITerm SI}]
  foreach pin [concat $pins [list [tail_entry [$buffer findITerm A]]]] {
    if {[lindex [link_source $pin] 0] ne $previous} {
      if {$previous eq "scan_in\[$index\]"} {
        set net $head
      } else {
        set output [output_of [dict get $flops $previous]]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "${previous}_scan"]
          $output connect $net
        }
      }
      foreach touched [list [$pin getNet] $net] {
        if {[$touched isDoNotTouch]} {
          error "scan net [$touched getName] is dont_touch"
        }
      }
      lappend old_nets [$pin getNet]
      $pin disconnect
      $pin connect $net
      dict incr relinked $index
    }
    set previous [[$pin getInst] getName]
  }
}

# buffers and inverters that the new links left without a load
set removed 0
while {[llength $old_nets]} {
  set upstream {}
  foreach net [lsort -unique $old_nets] {
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      continue
    }
    set inst [$driver getInst]
    if {[is_spare $inst] || [$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    lappend upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  set old_nets $upstream
}

# the layout again, traced anew
set spares_after [spare_count]
if {$spares_after != $spares_before} {
  error "spare cells: $spares_before before, $spares_after after"
}
set next {}
set inversions {}
dict for {name inst} $flops {
  lassign [link_source [$inst findITerm SI]] source count
  if {[dict exists $next $source]} {
    error "$source drives the scan inputs of both [dict get $next $source] and $name"
  }
  dict set next $source $name
  if {[[[output_of $inst] getMTerm] getName] eq "QN"} {
    incr count
  }
  dict set inversions $name $count
}
set chain_rows [list [join {chain clock length inversions scan_in scan_out first last wire_um} \t]]
set order_rows [list [join {chain position flop} \t]]
set text_rows {}
set ends {}
dict for {index order} $ordered {
  set traced {}
  set at "scan_in\[$index\]"
  set count 0
  while {[dict exists $next $at]} {
    set at [dict get $next $at]
    lappend traced $at
    incr count [dict get $inversions $at]
  }
  set buffer [$block findInst scan_out_buffer_$index]
  lassign [link_source [$buffer findITerm A]] tail tail_inversions
  incr count $tail_inversions
  if {$traced ne $order || $tail ne [lindex $order end]} {
    error "chain $index as traced after rewiring is not the order chosen"
  }
  set port "scan_out\[$index\]"
  set driver [driver_of [[$block findBTerm $port] getNet]]
  while {$driver ne {} && [$driver getInst] ne $buffer && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq {} || [$driver getInst] ne $buffer} {
    error "$port is not driven from scan_out_buffer_$index"
  }
  set row [dict get $listed $index]
  if {[llength $order] != [dict get $row length] || $count % 2 != [dict get $row inversions] % 2} {
    error "chain $index would change its length or polarity"
  }

  set clock [dict get $chain_clock $index]
  # centre to centre, as the stitch measures it
  set ids [concat $port_id(in,$index) [lmap name $order {set flop_id($name)}] $port_id(out,$index)]
  set wire 0.0
  foreach from [lrange $ids 0 end-1] to [lrange $ids 1 end] {
    lassign $flop_centre($from) x0 y0
    lassign $flop_centre($to) x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set wire [format %.1f $wire]
  set first [string map {\\ {}} [lindex $order 0]]
  set last [string map {\\ {}} [lindex $order end]]
  lappend chain_rows [join [list $index $clock [llength $order] $count "scan_in\[$index\]" "scan_out\[$index\]" \
    $first $last $wire] \t]
  set position 0
  foreach name $order {
    lappend order_rows [join [list $index $position [string map {\\ {}} $name]] \t]
    incr position
  }
  lappend text_rows [format "%5d  %-8s  %6d  %10d  %-8s  %8d  %9s" $index $clock [llength $order] $count \
    [expr {$count % 2 ? "inverted" : "true"}] [dict get $relinked $index] $wire]
  lappend ends [format "%5d  %s\n       %s" $index $first $last]
}

# chain list and order in the form that the stitch writes
set stream [open $results/scan_chains.tsv w]
puts $stream [join $chain_rows \n]
close $stream
set stream [open $reports/scan_order.tsv w]
puts $stream [join $order_rows \n]
close $stream
set stream [open $reports/4_2_scan_order.tsv w]
puts $stream [join $table \n]
close $stream

set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SI] eq "NULL" && ![$master isBlock]
      && ![is_spare $inst] && ![string match ICG* [$master getName]]} {
    lappend kept "[plain_name $inst] [$master getName]"
  }
}
set stream [open $results/scan_chains.txt w]
puts $stream "Scan chains of $design, stitched by location after global placement and ordered by"
puts $stream "place and clock arrival after the clock tree.\n"
puts $stream "chain  clock     length  inversions  scan_out  relinked  wire (um)"
puts $stream [join $text_rows \n]
puts $stream "\nchain  first and last flop"
puts $stream [join $ends \n]
puts $stream "\nflops off the chains (asynchronous clear, no scan twin), spare flops left out"
foreach line $kept {
  puts $stream "  $line"
}
puts $stream "\nsynchronizer stages, adjacent in their chain"
dict for {first second} $pairs {
  puts $stream "  [string map {\\ {}} $first] -> [string map {\\ {}} $second]"
}
close $stream

estimate_parasitics -placement
dict for {side values} $totals {
  dict for {name value} $values {
    report_figure scan_order_${name}_$side [format [expr {$name eq "wire" ? "%.1f" : "%d"}] $value]
  }
}
report_figure scan_order_guarded_flops [array size flop_reach]
report_figure scan_order_links_rewired [tcl::mathop::+ {*}[dict values $relinked]]
report_figure scan_order_cells_removed $removed
report_figure scan_order_spare_cells $spares_after
report_corner_timing 4_2_scan_order
report_stage_resources 4_2_scan_order
save_stage 4_2_scan_order
