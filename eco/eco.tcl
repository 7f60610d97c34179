source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED DATABASE
# Both corners of the flow, the routed database, then the ECO's constraints with the tree taken as
# built: B0's functional ones for B0, and the shift ones for the speed grade's hold ECO.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
# The routed database's extraction, read for each corner on its own (ECO_SPEF_SLOW, ECO_SPEF_FAST).
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}

proc report_state {title} {
  puts "ECO: $title"
  foreach corner $::env(CORNERS) {
    puts "ECO: $corner setup"
    report_checks -path_delay max -corner $corner -format slack_only
    puts "ECO: $corner hold"
    report_checks -path_delay min -corner $corner -format slack_only
  }
  report_tns -digits 1
  report_check_types -max_slew -violators
}
report_state "the routed database under the ECO's constraints"

# FROZEN CELLS
# The clock network from both ports through buffers, inverters and clock gates, every register and
# every macro are kept from the repair. The marks come off again before the database is written.
set clock_nets {}
foreach port {clk ctrl_clk} {
  lappend clock_nets [[$block findBTerm $port] getNet]
}
set kept_cells {}
for {set i 0} {$i < [llength $clock_nets]} {incr i} {
  foreach iterm [[lindex $clock_nets $i] getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])} { continue }
    lappend kept_cells $inst
    foreach output [$inst getITerms] {
      set net [$output getNet]
      if {[$output isOutputSignal] && $net ne "NULL" && [lsearch -exact $clock_nets $net] < 0} {
        lappend clock_nets $net
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} { lappend kept_cells $inst }
}
set marked_cells [lmap inst [lsort -unique $kept_cells] { expr {[$inst isDoNotTouch] ? [continue] : $inst} }]
set marked_nets [lmap net $clock_nets { expr {[$net isDoNotTouch] ? [continue] : $net} }]
foreach inst $marked_cells { $inst setDoNotTouch 1 }
foreach net $marked_nets { $net setDoNotTouch 1 }
puts "ECO: [llength $clock_nets] clock nets; [llength $marked_cells] cells and [llength $marked_nets] nets kept from repair"

# The resizer shifts neighbours by a site or two to make room for a larger cell, which once moved a
# flop. The kept cells are locked in place as well until the new cells are legal.
set pinned_cells [lmap inst [lsort -unique $kept_cells] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
foreach inst $pinned_cells { $inst setPlacementStatus LOCKED }

# REPAIR
# Fill comes out to give the new cells room, the placement of the rest is noted, and global routing
# follows the edits from here. B0 repairs data nets to 10 ps under its limit, since the flow's
# extraction reads some long nets up to 9 ps faster than sign-off's (ECO_SLEW_MARGIN, in percent;
# unset for the hold ECO). Hold is repaired to ECO_HOLD_MARGIN at the endpoints under it. Neither
# repair moves a standing cell, and hold repair keeps setup at both corners.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

if {[info exists ::env(ECO_SLEW_MARGIN)]} { repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose }
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only -skip_cell_moves -skip_placing_again -verbose

foreach inst $marked_cells { $inst setDoNotTouch 0 }
foreach net $marked_nets { $net setDoNotTouch 0 }

# LEGALIZATION
# Cells that kept their master are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} { continue }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst [concat $locked $pinned_cells] { $inst setPlacementStatus PLACED }
check_placement -verbose

# CHANGES
# Every net on an added, resized or moved cell loses its wires and is routed again.
set changes [dict create added {} resized {} moved {}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict lappend changes added $inst
    continue
  }
  lassign [dict get $before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    dict lappend changes resized $inst
  } elseif {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict lappend changes moved $inst
  }
}
set removed [lmap name [dict keys $before] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]

set rerouted [dict create]
foreach kind {added resized moved} {
  foreach inst [dict get $changes $kind] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set rerouted [$net getName] $net }
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

set report [open $::env(REPORTS_DIR)/$::env(ECO_NAME).rpt w]
foreach kind {added resized moved} {
  set masters [dict create]
  foreach inst [dict get $changes $kind] {
    dict incr masters [[$inst getMaster] getName]
    set name [$inst getName]
    puts $report [format "%-8s %-60s %-24s %s" $kind $name [[$inst getMaster] getName] \
      [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "-"}]]
  }
  puts "ECO: [llength [dict get $changes $kind]] cells $kind"
  dict for {master count} $masters { puts [format "ECO:   %-28s %5d" $master $count] }
}
foreach name $removed { puts $report "removed  $name" }
close $report
puts "ECO: [llength $removed] cells removed, [dict size $rerouted] nets to route again"
report_state "after repair and legalization, with new nets estimated"

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_NAME)_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_NAME)_drc.rpt -verbose 1
if {![design_is_routed]} { error "ECO: nets are left unrouted" }

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ECO DATABASE
# Written as the fill stage of the stock flow, whose final report and GDS merge then run on it.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
