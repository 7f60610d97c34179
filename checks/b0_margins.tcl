set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(CHECK_OUT)

# LIBRARIES AND LAYOUT
# One corner a session: with several corners loaded, clock latencies mix between them. The SRAM has
# a typical view only, which serves every corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef

# The views are read under the 2021 and 2022 names that the flow reads, so no cell is read twice.
# The platform's 2021 RVT fast view of the SIMPLE cells is a link to its 2025 file, so that file is
# the one read.
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_2\[12\]*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# PARASITICS
# Extracted parasitics where a SPEF is given, else an estimate from placement with clock wires
# priced as M5, as the flow estimates them.
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "b0-margins: $corner, parasitics from $::env(CHECK_SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "b0-margins: $corner, parasitics estimated from placement"
}

# B0 LIMITS
# Hold uncertainty rises from 5 to 10 ps and data nets are held to 100 ps; setup keeps its 30 ps.
# Between the two clocks the 25 ps offset of their pins stays on top of the new 10 ps.
set_clock_uncertainty -hold 10 [all_clocks]
set_clock_uncertainty -hold 35 -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_clock_uncertainty -hold 35 -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_max_transition 100 [current_design]

if {$corner eq "SS"} {
  report_worst_slack -max -digits 1
  report_tns -digits 1
}
report_worst_slack -min -digits 1

# HOLD AND TRANSITION MISSES
# Each hold miss is an endpoint, each transition miss a data net with a pin over 100 ps.
set hold_misses {}
foreach pin [sta::endpoints] {
  if {[get_property $pin slack_min] < 0.0} { lappend hold_misses [get_full_name $pin] }
}
set slow_nets {}
foreach pin [get_pins *] {
  if {[sta::is_clock $pin] || [get_property $pin slew_max] <= 100.0} { continue }
  dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
}
puts "b0-margins: $corner, [llength $hold_misses] hold endpoints below 0 ps, [dict size $slow_nets] data nets over 100 ps"

set file [open $out/$corner.hold w]
puts $file [join $hold_misses \n]
close $file
set file [open $out/$corner.nets w]
puts $file [join [dict keys $slow_nets] \n]
close $file

# ECO ESTIMATE
# In the session of the last corner: one delay buffer for each endpoint that misses hold at some corner, and
# one driver resize for each data net over 100 ps at some corner (a buffer where a port drives it).
if {$corner ne [lindex $::env(CHECK_CORNERS) end]} { exit }
proc names {path} {
  set file [open $path]
  set text [string trim [read $file]]
  close $file
  return [split $text \n]
}
set endpoints {}
set nets {}
foreach other $::env(CHECK_CORNERS) {
  foreach name [names $out/$other.hold] { dict set endpoints $name 1 }
  foreach name [names $out/$other.nets] { dict set nets $name 1 }
}
set port_buffers 0
set resizes 0
foreach name [dict keys $nets] {
  if {[get_ports -quiet $name] ne ""} { incr port_buffers } else { incr resizes }
}

set all 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  incr all
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} { incr cells }
}
set budget [expr {$cells / 50}]
set touches [expr {[dict size $endpoints] + $port_buffers + $resizes}]
puts [format "b0-margins: ECO estimate over %s: %d hold buffers, %d driver resizes and %d port buffers for transition, %d touches" \
  $::env(CHECK_CORNERS) [dict size $endpoints] $resizes $port_buffers $touches]
puts [format "b0-margins: budget 2%% of %d instances without fill, decap and taps is %d (2%% of all %d instances is %d)" \
  $cells $budget $all [expr {$all / 50}]]
set verdict [expr {$touches <= $budget ? "PASS" : "FAIL"}]
puts [format "b0-margins: %s %d touches, %.2f%% of instances (limit 2%%)" $verdict $touches [expr {100.0 * $touches / $cells}]]
exit [expr {$verdict eq "FAIL"}]
