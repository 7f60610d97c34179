# Fails on an SDC query that finds nothing and on an endpoint that the constraints leave untimed.
source [file join [file dirname [info script]] gate_load.tcl]

# QUERIES
# Every object query made while the constraints are read is watched; one that comes back empty is a
# fault. Queries made inside the sign-off helpers are theirs to judge and are left out.
set ::empty_queries {}
set ::reading ""
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::gate_query_$command
  proc ::$command {args} [format {
    set found [uplevel 1 [list ::gate_query_%1$s {*}$args]]
    if {[llength $found] == 0} {
      set frame [info frame -1]
      set helper [expr {[dict exists $frame proc] && [string match ::clock_arrival::* [dict get $frame proc]]}]
      if {[dict exists $frame file] && [string match /opt/signoff/* [dict get $frame file]]} { set helper 1 }
      if {!$helper} { lappend ::empty_queries "$::reading: %1$s $args matches nothing" }
    }
    return $found
  } $command]
}

foreach sdc $::env(GATE_SDC) {
  set ::reading [file tail $sdc]
  read_sdc $sdc
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command {}
  rename ::gate_query_$command ::$command
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# UNTIMED ENDPOINTS
# An endpoint that check_setup lists is a fault unless an exception bounds it, as the resets'
# set_max_delay does for the first synchronizer stages.
check_setup -verbose -unconstrained_endpoints > $::env(REPORTS_DIR)/gate_constraints.rpt
set report [open $::env(REPORTS_DIR)/gate_constraints.rpt]
set untimed {}
foreach line [split [read $report] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning:* $name]} { continue }
  set endpoint [get_pins -quiet $name]
  if {$endpoint eq ""} { set endpoint [get_ports -quiet $name] }
  set bounded 0
  if {$endpoint ne ""} {
    foreach path [find_timing_paths -to $endpoint -path_delay max] {
      if {abs([get_property $path slack]) < 1e6} { set bounded 1 }
    }
  }
  if {!$bounded} { lappend untimed "$name is not timed (check_setup -unconstrained_endpoints)" }
}
close $report

gate_result gate_constraints [concat $::empty_queries $untimed]
