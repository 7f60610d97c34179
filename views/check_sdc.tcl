source [file join [file dirname [info script]] load.tcl]
set mode $::env(VIEWS_MODE)
set sdc $::env(VIEWS_CHECK_SDC)
set corner [lindex $::env(VIEWS_CORNERS) 0]

read_corner $corner
read_netlist $out/$design.v
read_spef $out/${design}_$corner.spef

# QUERIES
# The written SDC must stand alone: every object query in it finds something, and it sources nothing.
set file [open $sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*source\s.*$} $text line]} { views_fail sdc "[file tail $sdc] sources another file: $line" }

# A query is also repeated for each of its names, since one that finds a part of its list only warns.
# The wrapper's command line must read as a Tcl list, which OpenSTA's warnings take apart.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command ::views_query_$command
  proc ::$command {args} [format {
    set found [uplevel 1 ::views_query_%1$s $args]
    set options {}
    set names {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -of_objects}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        set names $word
      }
    }
    if {[llength $found] == 0} {
      lappend ::empty_queries "%1$s $args"
    } elseif {"-of_objects" ni $options} {
      foreach name $names {
        if {![llength [::views_query_%1$s -quiet {*}$options $name]]} { lappend ::empty_queries "%1$s $name" }
      }
    }
    return $found
  } $command]
}
read_sdc $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename ::$command {}
  rename ::views_query_$command ::$command
}
if {[llength $::empty_queries]} {
  views_fail sdc "[file tail $sdc] has [llength $::empty_queries] queries that match nothing, first: [lindex $::empty_queries 0]"
}

# TIMING
# The same worst slacks at the first corner and the same untimed endpoints as the committed SDC.
check_setup -verbose -unconstrained_endpoints > $check_out/check_sdc_${mode}_untimed.rpt
foreach report [list $work/sdc_${mode}_untimed.rpt $check_out/check_sdc_${mode}_untimed.rpt] {
  set file [open $report]
  lappend untimed [lsort [lsearch -all -inline -not [split [string trim [read $file]] \n] Warning*]]
  close $file
}
if {[lindex $untimed 0] ne [lindex $untimed 1]} {
  views_fail sdc "[file tail $sdc] leaves [llength [lindex $untimed 1]] endpoints untimed, the committed SDC [llength [lindex $untimed 0]]"
}

set file [open $work/sdc_$mode.txt]
while {[gets $file line] >= 0} {
  if {[lindex $line 0] eq $corner} { set committed [lrange $line 1 2] }
}
close $file
set written [list [sta::worst_slack -max] [sta::worst_slack -min]]
foreach check {setup hold} before $committed after $written {
  if {abs($after - $before) > 0.05} {
    views_fail sdc "[file tail $sdc]: worst $check slack at $corner [format %.2f $after] ps, [format %.2f $before] ps under the committed SDC"
  }
}
puts "views-sdc: [file tail $sdc] stands alone, worst setup [format %.2f [lindex $written 0]] ps and hold [format %.2f [lindex $written 1]] ps at $corner as under the committed SDC, [llength [lindex $untimed 1]] untimed endpoints in both"
