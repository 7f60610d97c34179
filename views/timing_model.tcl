source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEWS_CORNER)

# One corner a session: with several loaded, the fast model takes the slow corner's clock-to-output.
read_corner $corner
read_netlist $out/$design.v
read_spef $out/${design}_$corner.spef

# CONSTRAINTS
# write_timing_model counts the SDC's port drivers and output loads into every arc, on top of those
# that the top gives, so the model is written without them; the loads come back for the arrivals
# below. The 5% derates are left to the top too, which applies them to the model's arcs as to any
# cell's, while the SRAM's own derate stays in, since the top cannot see the banks.
proc set_driving_cell {args} {}
rename set_load views_set_load
set loads {}
proc set_load {args} { lappend ::loads $args }
rename set_timing_derate views_set_timing_derate
proc set_timing_derate {args} {
  set values [lsearch -all -inline -not -glob $args -*]
  if {[llength $values] > 1} { views_set_timing_derate {*}$args }
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "views-model: ${design}_$corner.lib, functional mode at $corner, without the port drivers, output loads and 5% derates"

# PORT TIMING
# The latest and earliest arrival at each output that a clock reaches, under the SDC's loads, for the
# Liberty check to time again on the model.
foreach load $loads { views_set_load {*}$load }
set file [open $work/timing_$corner.txt w]
foreach clock [all_clocks] {
  set edges [lmap time [$clock waveform] { sta::time_sta_ui $time }]
  puts $file "clock [get_full_name $clock] [get_property $clock period] $edges [get_full_name [get_property $clock sources]]"
}
foreach port [all_outputs] {
  set pin [sta::get_port_pin $port]
  set late [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  set early [tcl::mathfunc::min [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]]
  if {$late < -1e30 || $early > 1e30} continue
  puts $file "output [get_full_name $port] $late $early [sta::port_ext_pin_cap $port max]"
}
close $file
