source [file join [file dirname [info script]] finish.tcl]
set_thread_count $::env(THREADS)

set mode $::env(HANDOFF_MODE)
set source_sdc [file normalize $::env(SDC)]

# every corner, so that the reference pins of the port delays suit all three
set corners {}
foreach corner $::env(HANDOFF_CORNERS) {
  dict set corners $corner $corner
}
load_corner_libraries
read_db $::env(FINAL_DB)
dict for {corner process} $corners {
  read_spef -corner $corner $::env(HANDOFF_DIR)/${design}_$corner.spef
}

# Each constraint is recorded as it runs, with its objects written out by name, so that
# the port budgets come out as figures and reference pins of this layout. The comments
# of the constraint file go with the constraints that they stand above.
set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_propagated_clock set_case_analysis set_driving_cell
  set_load set_input_transition set_timing_derate set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
  set_max_capacitance set_max_fanout set_sense set_logic_zero set_logic_one}
set exception_commands {set_case_analysis set_disable_timing set_false_path set_max_delay
  set_min_delay set_multicycle_path set_clock_groups set_sense set_logic_zero set_logic_one}
set recorded {}
set elsewhere 0

proc record_command {command words frame} {
  global recorded source_sdc elsewhere
  if {![dict exists $frame file] || [file normalize [dict get $frame file]] ne $source_sdc} {
    incr elsewhere
    puts "warning: $command from outside $source_sdc is not written: $words"
    return
  }
  lappend recorded [list [dict get $frame line] $command [lmap word $words {sdc_word $word}]]
}

set wrapped {}
foreach command $sdc_commands {
  if {[info commands ::$command] ne ""} {
    lappend wrapped $command
  }
}
foreach command $wrapped {
  rename ::$command ::handoff_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    record_command COMMAND $args [info frame -1]
    uplevel 1 [list ::handoff_COMMAND {*}$args]
  }]
}

# whole buses as name[*]
set all_ports [lmap port [get_ports *] {get_full_name $port}]
proc port_patterns {names} {
  global all_ports
  set buses {}
  set patterns {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> base]} {
      dict lappend buses $base $name
    } else {
      lappend patterns $name
    }
  }
  dict for {base bits} $buses {
    set whole [lsearch -all -inline -glob $all_ports "$base\\\[*\\\]"]
    if {[lsort $bits] eq [lsort $whole]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$bits
    }
  }
  set found [lsort [lmap port [get_ports $patterns] {get_full_name $port}]]
  if {$found ne [lsort -unique $names]} {
    error "port patterns {$patterns} do not give back the ports {$names}"
  }
  return $patterns
}

proc object_name {object type} {
  switch $type {
    Clock { return [get_name $object] }
    LibertyCell { return "[[$object liberty_library] name]/[get_name $object]" }
    default { return [get_full_name $object] }
  }
}

# one word of a constraint: objects by query, all else as written
proc sdc_word {word} {
  if {[llength $word] == 0 || ![regexp {^_[0-9a-f]+_p_} [lindex $word 0]]} {
    return [list $word]
  }
  set groups {}
  foreach object $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
      error "mixed list of objects and names: $word"
    }
    dict lappend groups $type [object_name $object $type]
  }
  set queries {}
  dict for {type names} $groups {
    # with several corners loaded, each library cell comes once for every corner
    set names [lsort -unique $names]
    if {$type eq "Port"} {
      set names [port_patterns $names]
    }
    set query [dict get {Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells
      Instance get_cells Net get_nets} $type]
    if {[llength $names] == 1} {
      lappend queries "\[$query [list [lindex $names 0]]\]"
    } else {
      lappend queries "\[$query [list $names]\]"
    }
  }
  if {[llength $queries] == 1} {
    return [lindex $queries 0]
  }
  return "\[list [join $queries]\]"
}

set ::clock_tree_built 1
uplevel #0 [list source $source_sdc]
foreach command $wrapped {
  rename ::$command {}
  rename ::handoff_$command ::$command
}
if {$elsewhere > 0} {
  error "$elsewhere constraints came from outside $source_sdc"
}

# Comment blocks with only blank lines between them form a group. A group owns the lines up
# to the next group and is written ahead of the first recorded constraint among them.
set stream [open $source_sdc]
set lines [split [read $stream] \n]
close $stream
set groups {}
set group {}
set code_since 1
set last_blank 0
set number 0
foreach line $lines {
  incr number
  set text [string trim $line]
  if {[string index $text 0] eq "#"} {
    if {$code_since} {
      if {[llength $group]} {
        lappend groups $group
      }
      set group [list $number {}]
      set code_since 0
    } elseif {$last_blank} {
      lset group 1 end+1 {}
    }
    lset group 1 end+1 $text
    set last_blank 0
  } elseif {$text eq ""} {
    set last_blank 1
  } else {
    set code_since 1
    set last_blank 0
  }
}
lappend groups $group

proc owning_group {line} {
  global groups
  set owner -1
  set index 0
  foreach group $groups {
    if {[lindex $group 0] < $line} {
      set owner $index
    }
    incr index
  }
  return $owner
}

set layout [file dirname $::env(FINAL_DB)]
set text {}
append text "# $design, $mode mode: [file tail $source_sdc] with its port delays resolved on [file tail $layout]\n"
append text "# Port delays count from the clock arrival at a reference pin, the register whose arrival is\n"
append text "# nearest its clock's mean at [join [dict keys $corners] {, }] on this layout.\n"
set written {}
foreach entry $recorded {
  lassign $entry line command words
  set owner [owning_group $line]
  if {$command in $exception_commands} {
    set reason [lindex $groups $owner 1]
    if {$owner < 0 || [llength [join $reason]] <= 5} {
      error "$command at line $line of $source_sdc has no written reason"
    }
  }
  if {$owner >= 0 && ![dict exists $written $owner]} {
    dict set written $owner 1
    append text \n
    foreach comment [lindex $groups $owner 1] {
      append text $comment\n
    }
  }
  append text "$command [join $words]\n"
}

set stream [open $::env(HANDOFF_SDC) w]
puts -nonewline $stream $text
close $stream

# The timing model is written without driving cells, which it would count into every arc.
set model {}
foreach line [split $text \n] {
  if {![regexp {^set_driving_cell\s} $line]} {
    lappend model $line
  }
}
set stream [open $::env(MODEL_SDC) w]
puts -nonewline $stream [join $model \n]
close $stream
report_figure sdc_${mode}_constraints [llength $recorded]
