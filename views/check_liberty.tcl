source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEWS_CORNER)
set lib $::env(VIEWS_CHECK_LIB)
set early_lib $::env(VIEWS_CHECK_EARLY_LIB)
set tolerance $::env(VIEWS_MODEL_TOLERANCE)

# MODELS
# As the chip reads them: the late model for the latest paths and setup, the early one for the
# earliest paths and hold. Both must hold one cell with the same pins.
set pins {}
foreach {file side} [list $lib -max $early_lib -min] {
  set known [lmap library [get_libs *] { get_name $library }]
  read_liberty $side $file
  set libraries [lmap library [get_libs *] { expr {[get_name $library] in $known ? [continue] : [get_name $library]} }]
  set cells [get_lib_cells -quiet [lindex $libraries 0]/$design]
  if {[llength $libraries] != 1 || [llength $cells] != 1} {
    views_fail liberty "[file tail $file] holds [llength $cells] cells named $design in [llength $libraries] libraries"
  }
  lappend pins [lsort [lmap pin [get_lib_pins [lindex $libraries 0]/$design/*] { get_name $pin }]]
  if {$side eq "-max"} { set late_cell [lindex $cells 0] }
}
if {[lindex $pins 0] ne [lindex $pins 1]} { views_fail liberty "[file tail $lib] and [file tail $early_lib] have different pins" }

# WRAPPER
# The model is instantiated under a top of the netlist's ports, one bus for each bussed port.
set buses {}
set file [open $work/ports.txt]
while {[gets $file line] >= 0} {
  lassign $line direction name
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict lappend buses $name $direction $index
}
close $file
set declarations {}
set connections {}
dict for {name bits} $buses {
  set indexes [lmap {direction index} $bits { set index }]
  set range [expr {[lindex $indexes 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$indexes]:[tcl::mathfunc::min {*}$indexes]\] "}]
  lappend declarations "  [lindex $bits 0] $range$name;"
  lappend connections "    .$name\($name\)"
}
set file [open $check_out/wrapper_$corner.v w]
puts $file "module views_top ([join [dict keys $buses] {, }]);"
puts $file [join $declarations \n]
puts $file "  $design u_block (\n[join $connections ,\n]\n  );"
puts $file "endmodule"
close $file
read_verilog $check_out/wrapper_$corner.v
link_design views_top

set ports [llength [get_ports *]]
set pins [llength [get_pins u_block/*]]
set unjoined [llength [lmap pin [get_pins u_block/*] { expr {[get_nets -quiet -of_objects $pin] eq "" ? $pin : [continue]} }]]
if {$pins != $ports || $unjoined} {
  views_fail liberty "[file tail $lib] has $pins pins for the netlist's $ports ports, $unjoined left unjoined"
}

# PORT TIMING
# The flat design's clocks and output loads, with each output's latest and earliest arrival timed again
# through the models. Each input is given at its clock's edge, as in the flat timing, so that its setup
# and hold slack can be compared. The clocks are propagated, as at the top, so that the model's clock
# tree arcs count.
set outputs {}
set inputs {}
set file [open $work/timing_$corner.txt]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    clock {
      lassign $line - name period rise fall source
      create_clock -name $name -period $period -waveform [list $rise $fall] [get_ports $source]
    }
    output {
      lassign $line - name late early load
      set_load [expr {$load * 1e15}] [get_ports $name]
      if {$late > -1e30 && $early < 1e30} { dict set outputs $name [list $late $early] }
    }
    input {
      lassign $line - name clock setup_rise setup_fall hold_rise hold_fall
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
      dict set inputs $name [list $setup_rise $setup_fall $hold_rise $hold_fall]
    }
  }
}
close $file
if {![dict size $outputs] || ![dict size $inputs]} {
  views_fail liberty "timing_$corner.txt gives [dict size $outputs] outputs and [dict size $inputs] inputs of the flat design"
}

# SETUP CHECKS
# The inputs without a setup arc are listed; the flat design is not asked which inputs it times.
set checked {}
foreach arcs [$late_cell timing_arc_sets] {
  if {[$arcs role] eq "setup"} { dict set checked [lindex [$arcs to_string] end] 1 }
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port]} }]
set unchecked [lmap name $data_inputs { expr {[dict exists $checked $name] ? [continue] : $name} }]
if {![dict size $checked]} { views_fail liberty "[file tail $lib] has no setup arc" }
puts "views-liberty: [file tail $lib] at $corner, setup arcs on [expr {[llength $data_inputs] - [llength $unchecked]}] of [llength $data_inputs] data inputs, none on [join $unchecked {, }]"
set_propagated_clock [all_clocks]

# OpenSTA crashes on an arrival query made before any full timing update, so one is forced first.
sta::find_requireds

# OUTPUTS
# The latest arrival must be no earlier than the flat design's and the earliest no later, both within
# the tolerance. Differences are the model's time less the flat design's.
set failures {}
set late_range [list 1e9 "" -1e9 ""]
set early_range [list 1e9 "" -1e9 ""]
proc widen {range value name} {
  lassign $range low low_name high high_name
  if {$value < $low} { lassign [list $value $name] low low_name }
  if {$value > $high} { lassign [list $value $name] high high_name }
  list $low $low_name $high $high_name
}
set latest -1e9
set file [open $check_out/liberty_$corner.rpt w]
dict for {name times} $outputs {
  lassign $times late early
  set pin [sta::get_port_pin [get_ports $name]]
  set model_late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  set model_early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
  if {$model_late < -1e30 || $model_early > 1e30} { views_fail liberty "[file tail $lib]: no clock reaches $name in the model" }
  set late_range [widen $late_range [expr {$model_late - $late}] $name]
  set early_range [widen $early_range [expr {$model_early - $early}] $name]
  set latest [expr {max($latest, $model_late)}]
  puts $file [format "%-32s late %9.3f flat %9.3f   early %9.3f flat %9.3f" $name $model_late $late $model_early $early]
}
close $file
lassign $late_range late_low late_low_name late_high late_high_name
lassign $early_range early_low early_low_name early_high early_high_name
if {$late_low < 0} {
  lappend failures "[file tail $lib] at $corner gives a latest arrival earlier than the flat design's, by [format %.3f [expr {-$late_low}]] ps at $late_low_name"
}
if {$early_high > 0} {
  lappend failures "[file tail $early_lib] at $corner gives an earliest arrival later than the flat design's, by [format %.3f $early_high] ps at $early_high_name"
}
foreach {model low low_name high high_name} [list $lib $late_low $late_low_name $late_high $late_high_name \
                                                  $early_lib $early_low $early_low_name $early_high $early_high_name] {
  lassign [expr {abs($low) > abs($high) ? [list $low $low_name] : [list $high $high_name]}] worst worst_name
  if {abs($worst) > $tolerance} {
    lappend failures "[file tail $model] at $corner differs from the flat design by [format %.1f $worst] ps at $worst_name, limit $tolerance ps"
  }
}

# INPUTS
# No check through the models may leave more slack than the flat design, whose check arcs carry the
# block's derates; a check that the models lack leaves infinite slack.
set kinds {setup_rise slack_max_rise setup_fall slack_max_fall hold_rise slack_min_rise hold_fall slack_min_fall}
set margins {}
dict for {name slacks} $inputs {
  set pin [sta::get_port_pin [get_ports $name]]
  foreach {kind property} $kinds flat $slacks {
    if {abs($flat) >= 1e30} continue
    set model [get_property $pin $property]
    dict lappend margins [lindex [split $kind _] 0] [list [expr {abs($model) >= 1e30 ? 1e30 : $model - $flat}] "$name ([lindex [split $kind _] 1])"]
  }
}
set summary {}
foreach check {setup hold} {
  if {![dict exists $margins $check]} {
    lappend failures "the flat design at $corner gives no $check check at any input"
    continue
  }
  set sorted [lsort -real -index 0 [dict get $margins $check]]
  lassign [lindex $sorted end] optimism optimism_name
  lassign [lindex $sorted 0] pessimism
  if {$optimism >= 1e30} {
    lappend failures "the models at $corner have no $check check at $optimism_name, which the flat design times"
  } elseif {$optimism > 0} {
    lappend failures "the models at $corner leave [format %.3f $optimism] ps more $check slack at $optimism_name than the flat design"
  }
  lappend summary "[llength $sorted] $check checks [format %.3f [expr {-$optimism}]] to [format %.3f [expr {-$pessimism}]] ps"
}

foreach failure $failures { puts "views-liberty: FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "views-liberty: [file tail $lib] at $corner, latest arrival of [dict size $outputs] outputs [format %.3f $late_low] to [format %.3f $late_high] ps later than the flat design (limit $tolerance ps), latest [format %.1f $latest] ps"
puts "views-liberty: [file tail $early_lib] at $corner, earliest arrival of [dict size $outputs] outputs [format %.3f [expr {-$early_high}]] to [format %.3f [expr {-$early_low}]] ps earlier than the flat design (limit $tolerance ps)"
puts "views-liberty: both models at $corner, inputs given at the clock edge: [join $summary { and }] tighter than the flat design"

set file [open $check_out/liberty_$corner.txt w]
puts $file $latest
close $file

# CORNER ORDER
# In the session of the last corner: the slow model must give the latest outputs and the fast one
# the earliest, or a view was written with another corner loaded.
if {$corner ne [lindex $::env(VIEWS_CORNERS) end]} { exit }
foreach name {SS TT FF} {
  set file [open $check_out/liberty_$name.txt]
  set at($name) [string trim [read $file]]
  close $file
}
if {!($at(SS) > $at(TT) && $at(TT) > $at(FF))} {
  views_fail liberty "corners out of order: latest output SS $at(SS), TT $at(TT), FF $at(FF) ps"
}
puts "views-liberty: corners in order, latest output SS [format %.1f $at(SS)] > TT [format %.1f $at(TT)] > FF [format %.1f $at(FF)] ps"
