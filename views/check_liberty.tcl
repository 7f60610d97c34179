source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEWS_CORNER)
set lib $::env(VIEWS_CHECK_LIB)
set tolerance $::env(VIEWS_MODEL_TOLERANCE)

read_liberty $lib
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} { views_fail liberty "[file tail $lib] holds [llength $cells] cells named $design" }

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

# OUTPUT ARRIVALS
# The flat design's clocks and output loads, and each output's latest arrival timed again through
# the model. The clocks are propagated, as at the top, so that the model's clock tree arcs count.
set flat {}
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
      if {$late > -1e30 && $early < 1e30} { dict set flat $name [list $late $early] }
    }
  }
}
close $file

# SETUP CHECKS
# The inputs without a setup arc are listed; the flat design is not asked which inputs it times.
set checked {}
foreach arcs [[lindex $cells 0] timing_arc_sets] {
  if {[$arcs role] eq "setup"} { dict set checked [lindex [$arcs to_string] end] 1 }
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : [get_full_name $port]} }]
set unchecked [lmap name $inputs { expr {[dict exists $checked $name] ? [continue] : $name} }]
if {![dict size $checked]} { views_fail liberty "[file tail $lib] has no setup arc" }
puts "views-liberty: [file tail $lib] at $corner, setup arcs on [expr {[llength $inputs] - [llength $unchecked]}] of [llength $inputs] data inputs, none on [join $unchecked {, }]"
set_propagated_clock [all_clocks]

# OpenSTA crashes on an arrival query made before any full timing update, so one is forced first.
sta::find_requireds
set worst 0.0
set optimism 0.0
set latest -1e9
set file [open $check_out/liberty_$corner.rpt w]
dict for {name times} $flat {
  lassign $times late early
  set pin [sta::get_port_pin [get_ports $name]]
  set model_late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  set model_early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
  if {$model_late < -1e30 || $model_early > 1e30} { views_fail liberty "[file tail $lib]: no clock reaches $name in the model" }
  set difference [expr {$model_late - $late}]
  if {abs($difference) > abs($worst)} { set worst $difference; set worst_port $name }
  if {$model_early - $early > $optimism} { set optimism [expr {$model_early - $early}]; set optimism_port $name }
  set latest [expr {max($latest, $model_late)}]
  puts $file [format "%-32s late %8.1f flat %8.1f   early %8.1f flat %8.1f" $name $model_late $late $model_early $early]
}
close $file
if {abs($worst) > $tolerance} {
  views_fail liberty "[file tail $lib] at $corner differs from the flat design by [format %.1f $worst] ps at $worst_port, limit $tolerance ps"
}
puts "views-liberty: [file tail $lib] at $corner, latest arrival of [dict size $flat] outputs within [format %.1f [expr {abs($worst)}]] ps of the flat design (limit $tolerance ps), latest [format %.1f $latest] ps"
puts "views-liberty: [file tail $lib] at $corner, earliest arrival up to [format %.1f $optimism] ps later than in the flat design ($optimism_port), since the model has one clock-to-output table an arc"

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
