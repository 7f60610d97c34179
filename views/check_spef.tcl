source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEWS_CORNER)
set spef $::env(VIEWS_CHECK_SPEF)

# NETLIST
# Every instance must link to a cell of the corner, and the ports must be the DEF's signal pins.
read_corner $corner
read_netlist $::env(VIEWS_CHECK_NETLIST)
set unlinked {}
foreach instance [get_cells *] {
  if {[get_property $instance is_hierarchical] || [$instance liberty_cell] eq "NULL"} { lappend unlinked [get_full_name $instance] }
}
if {[llength $unlinked]} { views_fail netlist "[llength $unlinked] instances without a cell at $corner, first [lindex $unlinked 0]" }

set ports {}
foreach port [get_ports *] { dict set ports [get_full_name $port] [get_property $port direction] }

set pins {}
set file [open $::env(VIEWS_DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^PINS } $line]} break
}
while {[gets $file line] >= 0 && ![regexp {^END PINS} $line]} {
  if {[regexp {^\s*-\s+(\S+)\s+\+\s+NET} $line -> name]} { set pin [string map {\\ {}} $name] }
  if {[regexp {\+\s+USE\s+SIGNAL} $line]} { dict set pins $pin 1 }
}
close $file
set missing [lmap name [dict keys $pins] { expr {[dict exists $ports $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $ports] { expr {[dict exists $pins $name] ? [continue] : $name} }]
if {[llength $missing] || [llength $extra]} {
  views_fail netlist "ports differ from the DEF's signal pins: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
}
if {$corner eq [lindex $::env(VIEWS_CORNERS) 0]} {
  set file [open $check_out/ports.txt w]
  dict for {name direction} $ports { puts $file "$direction $name" }
  close $file
}
puts "views-netlist: $corner, [llength [get_cells *]] instances linked, [dict size $ports] ports as in the DEF"

# PARASITICS
# A driver may stay unannotated only where its net has no load, as at an unread input or a full
# adder's unused carry, since the router draws no wire there. Up to VIEWS_UNANNOTATED others pass.
read_spef $spef
report_parasitic_annotation -report_unannotated > $check_out/annotation_$corner.rpt
set file [open $check_out/annotation_$corner.rpt]
set report [read $file]
close $file
if {![regexp {Found (\d+) unannotated drivers} $report -> count]} { views_fail spef "no count of unannotated drivers in the annotation report" }
set unloaded {}
set loaded {}
foreach line [lrange [split $report \n] 1 $count] {
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  if {$driver eq ""} { set driver [sta::get_port_pin [get_ports $name]] }
  set net [get_nets -quiet -of_objects $driver]
  set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {$loads} { lappend loaded $name } else { lappend unloaded $name }
}
if {[llength $loaded] > $::env(VIEWS_UNANNOTATED)} {
  views_fail spef "[file tail $spef], [llength $loaded] unannotated drivers with loads at $corner (first [lrange $loaded 0 4]), limit $::env(VIEWS_UNANNOTATED)"
}
puts "views-spef: [file tail $spef] at $corner, [llength $loaded] unannotated drivers with loads (limit $::env(VIEWS_UNANNOTATED)), [llength $unloaded] without a load"
