source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEWS_CORNER)

# One corner a session: with several loaded, the fast model takes the slow corner's clock-to-output.
read_corner $corner
read_netlist $out/$design.v
read_spef $out/${design}_$corner.spef

# CONSTRAINTS
# write_timing_model counts the SDC's port drivers and output loads into every arc, on top of those
# that the top gives, so the model is written without them; the loads come back for the output timing
# below. The port budgets are left out too, so that each input is timed from its clock pin alone. The
# 5% derates come back for the input checks only: the top applies its own to the model's delay arcs,
# but not to its check arcs. The SRAM's own derate stays in, since the top cannot see the banks.
proc set_driving_cell {args} {}
rename set_load views_set_load
set loads {}
proc set_load {args} { lappend ::loads $args }
rename set_input_delay views_set_input_delay
proc set_input_delay {args} {}
rename set_timing_derate views_set_timing_derate
set derates {}
proc set_timing_derate {args} {
  set values [lsearch -all -inline -not -glob $args -*]
  if {[llength $values] > 1} { views_set_timing_derate {*}$args } else { lappend ::derates $args }
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# WRITER'S MODEL
# It gives the pins, the clock tree arcs and the loads of each output table, and is kept in the work
# folder. Its tables are replaced below: each arc has one clock-to-output table, from the latest path,
# whose arrivals read up to 2.3 ps earlier than the flat design's at SS, and its check arcs are
# underated.
write_timing_model -library_name ${design}_$corner -cell_name $design $work/model_$corner.lib
set file [open $work/model_$corner.lib]
set model [split [string trimright [read $file] \n] \n]
close $file

set clocked {}
set checked {}
set table_loads {}
set pin ""
set type ""
foreach line $model {
  if {[regexp {^\s*(pin|bus)\("(.*)"\)} $line -> group name]} {
    set pin [expr {$group eq "pin" ? $name : ""}]
    set type ""
    continue
  }
  regexp {^\s*related_pin : "(.*)";} $line -> related
  if {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    switch $type {
      rising_edge { dict lappend clocked $pin $related }
      setup_rising - hold_rising { dict set checked $pin $type $related }
      min_clock_tree_path - max_clock_tree_path {}
      default { views_fail model "$pin has a $type arc, which the flat timing below does not give" }
    }
  }
  if {$type eq "rising_edge" && [regexp {^\s*index_1\("(.*)"\);} $line -> index]} {
    set index [lmap load [split $index ,] { string trim $load }]
    if {[dict exists $table_loads $pin] && [dict get $table_loads $pin] ne $index} {
      views_fail model "the tables of $pin have different loads"
    }
    dict set table_loads $pin $index
  }
}
dict for {name clocks} $clocked {
  if {[llength $clocks] != 1} { views_fail model "$name has [llength $clocks] clocked arcs" }
}
dict for {name arcs} $checked {
  if {[llength [lsort -unique [dict values $arcs]]] != 1} { views_fail model "the checks of $name name two clocks" }
}
set clock_at {}
foreach clock [all_clocks] { dict set clock_at [get_full_name [get_property $clock sources]] $clock }

# OUTPUT NETS
# A load set on a port after a timing update leaves the port's net without its parasitics, and the
# arrivals then read as if the net had no wire (up to 16 ps early at SS). The output nets are therefore
# read again from a SPEF of their own after every change of load.
set spef [open $out/${design}_$corner.spef]
set file [open $work/outputs_$corner.spef w]
set block ""
set keep 1
while {[gets $spef line] >= 0} {
  if {[string match {\*D_NET *} $line]} {
    if {$keep} { puts -nonewline $file $block }
    set block ""
    set keep 0
  }
  append block $line \n
  if {[string match {\*P *} $line] && [regexp {^\*P \S+ O} $line]} { set keep 1 }
}
if {$keep} { puts -nonewline $file $block }
close $spef
close $file

# Late and early arrival and slew, rise then fall, at each named output.
proc output_timing {names} {
  read_spef $::work/outputs_$::corner.spef
  set timing {}
  foreach name $names {
    set pin [sta::get_port_pin [get_ports $name]]
    dict set timing $name [lmap property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall
                                          arrival_min_rise arrival_min_fall slew_min_rise slew_min_fall} {
      get_property $pin $property
    }]
  }
  return $timing
}

# OUTPUT TIMING
# The latest and earliest arrival at each output under the SDC's loads, for the Liberty check.
foreach load $loads { views_set_load {*}$load }
set outputs [lmap port [all_outputs] { get_full_name $port }]
set timing [output_timing $outputs]
set file [open $work/timing_$corner.txt w]
foreach clock [all_clocks] {
  set edges [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  puts $file "clock [get_full_name $clock] [get_property $clock period] $edges [get_full_name [get_property $clock sources]]"
}
foreach name $outputs {
  lassign [dict get $timing $name] late_rise late_fall - - early_rise early_fall
  set late [expr {max($late_rise, $late_fall)}]
  set early [expr {min($early_rise, $early_fall)}]
  if {$late < -1e30 || $early > 1e30} continue
  puts $file "output $name $late $early [sta::port_ext_pin_cap [get_ports $name] max]"
}

# Each output table keeps the writer's loads, but the one nearest the port's SDC load moves onto it,
# so that the budget load reads exact values. The loads are taken in turn from that one on.
set steps {}
set tables {}
dict for {name points} $table_loads {
  if {![dict exists $clocked $name]} continue
  set budget [expr {round([sta::port_ext_pin_cap [get_ports $name] max] * 1e19) / 1e4}]
  set distances [lmap point $points { expr {abs($point - $budget)} }]
  set nearest [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
  set points [lreplace $points $nearest $nearest $budget]
  dict set steps $name [concat [lrange $points $nearest end] [lrange $points 0 [expr {$nearest - 1}]]]
  dict set tables $name $budget [dict get $timing $name]
}
set count [lsort -unique [lmap points [dict values $steps] { llength $points }]]
if {[llength $count] != 1} { views_fail model "the output tables have [join $count { or }] loads" }
for {set step 1} {$step < $count} {incr step} {
  dict for {name order} $steps { views_set_load [lindex $order $step] [get_ports $name] }
  set timing [output_timing [dict keys $steps]]
  dict for {name order} $steps { dict set tables $name [lindex $order $step] [dict get $timing $name] }
}
dict for {name by_load} $tables {
  dict for {load values} $by_load {
    foreach value $values {
      if {abs($value) > 1e30} { views_fail model "no clock reaches $name at its load of $load fF" }
    }
  }
}

# INPUT CHECKS
# Setup and hold slack of each input against the clock of its arcs, with the input at the clock
# pin's edge and no uncertainty, and with the derates.
foreach derate $derates { views_set_timing_derate {*}$derate }
foreach from [all_clocks] {
  set_clock_uncertainty 0 $from
  foreach to [all_clocks] { set_clock_uncertainty -from $from -to $to 0 }
}
dict for {name arcs} $checked {
  views_set_input_delay 0 -clock [dict get $clock_at [lindex [dict values $arcs] 0]] [get_ports $name]
}
sta::find_requireds
set slacks {}
dict for {name arcs} $checked {
  set clock [dict get $clock_at [lindex [dict values $arcs] 0]]
  set pin [sta::get_port_pin [get_ports $name]]
  set values [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} { get_property $pin $property }]
  dict set slacks $name [list [get_property $clock period] {*}$values]
  puts $file "input $name [get_full_name $clock] $values"
}
close $file

# LIBRARIES
# The late model takes the latest arrivals and slews and the early one the earliest, each rounded
# outwards to 0.001 ps; both take the same checks. Output pins carry no capacitance, because each table
# already holds the block's own output wire and is indexed by the load outside the block.
proc outward {value direction} {
  if {$direction eq "up"} { return [format %.3f [expr {ceil($value * 1000 + 0.5) / 1000}]] }
  format %.3f [expr {floor($value * 1000 - 0.5) / 1000}]
}
set columns {cell_rise 0 cell_fall 1 rise_transition 2 fall_transition 3}
set late [open $out/${design}_$corner.lib w]
set early [open $out/${design}_${corner}_early.lib w]
set from_flat 0
set pin ""
set type ""
set direction ""
set table ""
foreach line $model {
  set late_line $line
  set early_line $line
  if {[regexp {^library \((.*)\) \{$} $line -> name]} {
    set early_line "library (${name}_early) \{"
  } elseif {[regexp {^\s*(pin|bus)\("(.*)"\)} $line -> group name]} {
    set pin [expr {$group eq "pin" ? $name : ""}]
    set type ""
    set direction ""
  } elseif {[regexp {^\s*direction : (\w+);} $line -> direction]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
  } elseif {$pin ne "" && $direction eq "output" && $type eq "" && [regexp {^(\s*)capacitance : } $line -> indent]} {
    set late_line "${indent}capacitance : 0.0000;"
    set early_line $late_line
  } elseif {$type eq "rising_edge" && [dict exists $tables $pin] && [regexp {^(\s*)(index_1|values)\(} $line -> indent field]} {
    set by_load [dict get $tables $pin]
    set loads [lsort -real [dict keys $by_load]]
    if {$field eq "index_1"} {
      set late_line "${indent}index_1(\"[join [lmap load $loads { format %.5f $load }] {, }]\");"
      set early_line $late_line
    } else {
      set column [dict get $columns $table]
      set late_values [lmap load $loads { outward [lindex [dict get $by_load $load] $column] up }]
      set early_values [lmap load $loads { outward [lindex [dict get $by_load $load] [expr {$column + 4}]] down }]
      if {[string match *transition $table]} { set early_values [lmap value $early_values { format %.3f [expr {max($value, 0.0)}] }] }
      set late_line "${indent}values(\"[join $late_values ,]\");"
      set early_line "${indent}values(\"[join $early_values ,]\");"
    }
  } elseif {$type in {setup_rising hold_rising} && [dict exists $slacks $pin] && [regexp {^(\s*)values\(} $line -> indent]} {
    set kinds {setup_rising,rise_constraint setup_rising,fall_constraint hold_rising,rise_constraint hold_rising,fall_constraint}
    lassign [dict get $slacks $pin] period
    set slack [lindex [dict get $slacks $pin] [expr {[lsearch -exact $kinds $type,$table] + 1}]]
    if {abs($slack) < 1e30} {
      set constraint [expr {$type eq "setup_rising" ? $period - $slack : -$slack}]
      set late_line "${indent}values(\"[outward $constraint up]\");"
      set early_line $late_line
      incr from_flat
    }
  }
  puts $late $late_line
  puts $early $early_line
}
close $late
close $early
puts "views-model: ${design}_$corner.lib and ${design}_${corner}_early.lib, functional mode at $corner, [dict size $tables] outputs at $count loads and $from_flat check tables from the flat timing"
