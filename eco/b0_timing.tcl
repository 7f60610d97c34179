set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AND LAYOUT
# One corner a session, with the 2021 and 2022 views only, as in checks/clocks.tcl.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_2\[12\]*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set tag "b0-timing: $mode $corner"

# SETUP
set setup_misses 0
foreach pin [sta::endpoints] {
  if {[get_property $pin slack_max] < 0.0} { incr setup_misses }
}
puts [format "%s setup worst %.1f ps, tns %.1f ps, %d endpoints below 0" $tag \
  [sta::worst_slack -max] [sta::total_negative_slack -max] $setup_misses]

# HOLD
# Misses by the kind of endpoint: data or scan input of a flop, scan enable, clock gate, bank, port.
proc endpoint_class {pin} {
  if {[get_property $pin is_port]} { return output_port }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set name [get_property $pin lib_pin_name]
  if {$master eq "fakeram_256x64"} { return bank }
  if {[string match ICG* $master]} { return clock_gate }
  if {[string match SDF* $master]} {
    return [dict get {D flop_data SI scan_in SE scan_enable} $name]
  }
  return other
}

set hold_misses [dict create]
set worst_pin ""
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_min]
  if {$slack >= 0.0} { continue }
  dict incr hold_misses [endpoint_class $pin]
  if {$worst_pin eq "" || $slack < [get_property $worst_pin slack_min]} { set worst_pin $pin }
}
set count [tcl::mathop::+ 0 {*}[dict values $hold_misses]]
puts [format "%s hold worst %.1f ps, tns %.1f ps, %d endpoints below 0%s" $tag \
  [sta::worst_slack -min] [sta::total_negative_slack -min] $count \
  [expr {$worst_pin eq "" ? "" : ", worst at [get_full_name $worst_pin]"}]]
dict for {class number} $hold_misses { puts [format "%s hold misses %-12s %5d" $tag $class $number] }

# TRANSITION
# Each pin over 100 ps counts once, by the kind of its net: clock, scan enable tree, driven by a
# port, by a bank or by a cell.
set scan_enable_nets [dict create]
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set queue [list [get_nets [$scan_enable getName]]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  dict set scan_enable_nets [get_full_name $net] 1
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} { continue }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set next [get_nets -quiet -of_objects $output]
      if {$next ne "" && ![dict exists $scan_enable_nets [get_full_name $next]]} { lappend queue $next }
    }
  }
}

proc net_class {net pin} {
  global scan_enable_nets
  if {[sta::is_clock $pin]} { return clock }
  if {[dict exists $scan_enable_nets [get_full_name $net]]} { return scan_enable }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[get_property [get_cells -of_objects $driver] ref_name] eq "fakeram_256x64"} { return bank_driven }
    return cell_driven
  }
  return port_driven
}

set slow_nets [dict create]
set worst [dict create]
set pins [get_pins *]
foreach port [get_ports *] { lappend pins [sta::get_port_pin $port] }
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew <= 100.0} { continue }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { continue }
  set class [net_class $net $pin]
  set name [get_full_name $net]
  dict set slow_nets $class $name 1
  if {![dict exists $worst $class] || $slew > [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slew $name]
  }
}
set total 0
foreach class {clock scan_enable port_driven bank_driven cell_driven} {
  set number [expr {[dict exists $slow_nets $class] ? [dict size [dict get $slow_nets $class]] : 0}]
  incr total $number
  if {$number} {
    lassign [dict get $worst $class] slew name
    puts [format "%s transition %-12s %5d nets over 100 ps, worst %.1f ps on %s" $tag $class $number $slew $name]
  }
}
puts "$tag transition $total nets over 100 ps in all"
