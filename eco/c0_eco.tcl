source $::env(SCRIPTS_DIR)/load.tcl

# PATCHED DATABASE
# Both corners of the flow, the database that the proof passed, and each mode under its own
# constraints with the tree taken as built: the functional mode on the flow's corners, the shift
# mode on two scenes of its own with the same libraries.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(C0_EDIT_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc -mode func $::env(C0_FUNC_SDC)
read_sdc -mode shift $::env(C0_SHIFT_SDC)
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
set scenes {slow fast shift_slow shift_fast}
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Parasitics: every net estimated from placement, then B0's extraction for each scene wherever the
# patch left a net's pins alone.
proc read_parasitics {} {
  global scenes
  estimate_parasitics -placement
  foreach scene $scenes {
    read_spef -corner $scene $::env(C0_UNTOUCHED_SPEF)
  }
}

proc report_state {title} {
  global scenes
  puts "C0 ECO: $title"
  foreach scene $scenes {
    puts "C0 ECO: $scene setup"
    report_checks -path_delay max -scenes $scene -format slack_only
    puts "C0 ECO: $scene hold"
    report_checks -path_delay min -scenes $scene -format slack_only
  }
  report_tns -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

# START CELLS
# Every cell of B0 with its master and place, against which the ECO's moves are counted.
set start [dict create]
set patch_cells {}
set touched [dict create]
set touched_file [open $::env(C0_TOUCHED)]
while {[gets $touched_file name] >= 0} { dict set touched $name 1 }
close $touched_file
set start_file [open $::env(C0_START_CELLS)]
while {[gets $start_file line] >= 0} {
  lassign [split $line " "] name master x y orient
  dict set start $name [list $master [list $x $y] $orient]
}
close $start_file
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} { lappend patch_cells $inst }
}
puts "C0 ECO: [dict size $start] start cells, [llength $patch_cells] patch cells"

# ROUTING SESSION
# Fill comes out, and global routing follows the edits from here. Every net of the patch, and every
# net whose pins the patch changed, is touched inside the session, so that its end routes them again.
remove_fillers
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
}

# PATCH PLACEMENT
# The patch starts at the mean place of its neighbours. The placer then spreads it to a density of
# 0.75 with every start cell locked, since thousands of patch cells on their neighbours' places
# crowd the routes there, and it is made legal, so only the patch moves.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -incremental -density 0.75
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement
set patch_distance 0.0
set farthest ""
foreach inst $patch_cells {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} { continue }
      lassign [center $inst] x y
      lassign [center [$other getInst]] other_x other_y
      set worst [expr {max($worst, abs($x - $other_x) + abs($y - $other_y))}]
    }
  }
  set patch_distance [expr {$patch_distance + $worst}]
  if {$farthest eq "" || $worst > [lindex $farthest 0]} { set farthest [list $worst [$inst getName]] }
}
puts [format "C0 ECO: patch placed, mean distance to its farthest neighbour %.2f um, at most %.2f um (%s)" \
  [ord::dbu_to_microns [expr {int($patch_distance / max(1, [llength $patch_cells]))}]] \
  [ord::dbu_to_microns [expr {int([lindex $farthest 0])}]] [lindex $farthest 1]]

# SPARE CELLS
# The spare islands take free sites once the patch is placed, before repair and routing.
if {$::env(C0_SPARES) ne ""} {
  source $::env(C0_SPARES)
} else {
  puts "C0 ECO: no spare cell script (eco/c0_spares.tcl), so no spare islands are added"
}

write_db $::env(RESULTS_DIR)/c0_placed.odb
read_parasitics
report_state "the patched database, placed, under C0's constraints in both modes"

# FROZEN CELLS
# The clock network from both ports through buffers, inverters and clock gates, every register and
# every macro are kept from each repair, and stay locked in place until the new cells are legal.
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
set kept_cells [lsort -unique $kept_cells]
set marked_cells [lmap inst $kept_cells { expr {[$inst isDoNotTouch] ? [continue] : $inst} }]
set pinned_cells [lmap inst $kept_cells { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
set marked_nets [lmap net $clock_nets { expr {[$net isDoNotTouch] ? [continue] : $net} }]
puts "C0 ECO: [llength $clock_nets] clock nets; [llength $marked_cells] cells and [llength $marked_nets] nets kept from repair"

proc freeze {on} {
  global marked_cells marked_nets pinned_cells
  foreach inst $marked_cells { $inst setDoNotTouch $on }
  foreach net $marked_nets { $net setDoNotTouch $on }
  foreach inst $pinned_cells { $inst setPlacementStatus [expr {$on ? "LOCKED" : "PLACED"}] }
}

# Masters and places of every cell, before a repair.
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Cells that kept their master are locked while the rest are made legal, so only new and resized
# cells move; then every signal net on a cell that is new, resized or moved since the snapshot, and
# every net named in extra, loses its wires and is routed again.
proc legalize_and_clear {before extra} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} { continue }
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} { continue }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  freeze 1
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  freeze 0
  check_placement -verbose

  set rerouted $extra
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set rerouted [$net getName] 1 }
    }
  }
  set cleared 0
  foreach name [dict keys $rerouted] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "C0 ECO: $cleared nets to route again"
}

# A detailed route that stops on a pin without an access point (DRT-1231) is run again once the
# wires of the nets that it names are gone too.
proc route_detailed {} {
  set block [ord::get_db_block]
  set drc_report $::env(REPORTS_DIR)/c0_eco_drc.rpt
  if {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    set names [regexp -all -inline {net (\S+)} $message]
    if {![llength $names]} { error "C0 ECO: DRT-1231 without a net to route again: $message" }
    foreach {- name} $names {
      set net [$block findNet [string trim $name ".,;:'\""]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "C0 ECO: detailed routing stopped on DRT-1231, routing again without [expr {[llength $names] / 2}] more nets"
    detailed_route -output_drc $drc_report -verbose 1
  }
  if {![design_is_routed]} { error "C0 ECO: nets are left unrouted" }
}

# Extraction of the routed layout for every scene; returns the pins over the specification's 100 ps
# transition and the worst setup and hold slack of all scenes.
proc routed_state {} {
  global scenes
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/c0_routed.spef
  foreach scene $scenes {
    read_spef -corner $scene $::env(RESULTS_DIR)/c0_routed.spef
  }
  set slow_pins 0
  foreach pin [get_pins *] {
    if {[get_property $pin slew_max] > 100.0} { incr slow_pins }
  }
  set setup 1e9
  set hold 1e9
  foreach pin [sta::endpoints] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  return [list $slow_pins $setup $hold]
}

# Setup repair that may change only the patch and the start cells in the cones of the endpoints
# that fail; every other start cell is held. Returns the number of failing endpoints.
proc repair_setup_in_cones {margin args} {
  global start
  set block [ord::get_db_block]
  set failing {}
  foreach pin [sta::endpoints] {
    if {[get_property $pin slack_max] < 0.0} { lappend failing $pin }
  }
  if {![llength $failing]} { return 0 }
  set cones [dict create]
  foreach cell [get_fanin -to $failing -only_cells -flat] { dict set cones [get_full_name $cell] 1 }
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && ![dict exists $cones $name] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  puts "C0 ECO: [llength $failing] endpoints under 0 ps, [dict size $cones] cells in their cones, [llength $held] start cells held"
  repair_timing -setup -setup_margin $margin -skip_cell_moves -skip_placing_again -verbose {*}$args
  foreach inst $held { $inst setDoNotTouch 0 }
  return [llength $failing]
}

# REPAIR
# Both modes at both corners. Data nets are repaired to 10 ps under the limit, since the flow's
# estimate and extraction read some long nets up to 9 ps faster than sign-off's. A second pass at
# 25% on the patch's nets alone, with the start cells held, put 2,100 buffers on them and left a
# path 360 ps short, so the few nets that routing takes over the limit are repaired once routed
# instead. Setup is repaired
# with 20 ps in hand for detailed routing, which took 13 ps off the patch's paths in the first routed
# runs. No standing cell is moved by the repair itself.
set before [snapshot]
freeze 1
set setup_margin 20
repair_design -slew_margin 10 -verbose
set_opt_config -area_per_period 20

# On the routed database the repair changes a few cells of the failing paths at a time, and sizes
# every cell of the design once those stall, which took over 4,000 start cells in a trial. After the
# few-cell rounds, the start cells outside the cones of the endpoints that still fail are therefore
# held, and the repair may buffer and size only within those cones and the patch. Holding the cones
# of every endpoint under the margin instead let it resize 1,000 start cells.
foreach round {1 2} {
  repair_timing -setup -setup_margin $setup_margin -few_cells -skip_cell_moves -skip_placing_again -verbose
}
foreach round {1 2} {
  if {![repair_setup_in_cones $setup_margin -skip_size_down]} { break }
}

# Hold to 5 ps at the endpoints under it, in both modes, keeping setup.
repair_timing -hold -hold_margin 5 -hold_missed_only -skip_cell_moves -skip_placing_again -verbose
freeze 0
legalize_and_clear $before $touched

read_parasitics
report_state "after repair and legalization, with changed nets estimated"

# ROUTING
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/c0_eco_congestion.rpt
route_detailed

# ROUTED REPAIR
# The routed layout is extracted. A pin over the transition limit, or a setup or hold miss in any
# scene, gets up to two more rounds of repair on the extraction and of routing. Setup is repaired in
# the failing cones alone, since a few-cell round over the whole design resized 300 start cells for
# a miss of 1 ps. Hold buffers load the nets that they join, so transition is repaired again after
# them.
lassign [routed_state] slow_pins setup hold
puts [format "C0 ECO: routed, %d pins over 100 ps, worst setup %.1f ps, worst hold %.1f ps" $slow_pins $setup $hold]
for {set round 2} {$round <= 3 && ($slow_pins || $setup < 0.0 || $hold < 0.0)} {incr round} {
  global_route -start_incremental
  set before [snapshot]
  freeze 1
  repair_design -slew_margin 3 -verbose
  repair_setup_in_cones 5 -few_cells
  repair_timing -hold -hold_margin 5 -hold_missed_only -skip_cell_moves -skip_placing_again -verbose
  repair_design -slew_margin 3 -verbose
  freeze 0
  legalize_and_clear $before {}
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/c0_eco_congestion_$round.rpt
  route_detailed
  lassign [routed_state] slow_pins setup hold
  puts [format "C0 ECO: routed, round %d, %d pins over 100 ps, worst setup %.1f ps, worst hold %.1f ps" \
    $round $slow_pins $setup $hold]
}
report_state "routed, on the layout's own extraction"

# CHANGES AGAINST B0
# Start cells resized or moved, start cells removed by the sweep, and cells added by the patch, the
# spares and the repair. A start cell counts as moved when its place or orientation changed, whether
# or not it was resized.
set changes [dict create added {} resized {} moved {}]
set displaced 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { continue }
  if {![dict exists $start $name]} {
    dict lappend changes added $inst
    continue
  }
  lassign [dict get $start $name] master location orient
  set shifted [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
  if {$shifted} { incr displaced }
  if {$master ne [[$inst getMaster] getName]} {
    dict lappend changes resized $inst
  } elseif {$shifted} {
    dict lappend changes moved $inst
  }
}
set removed [lmap name [dict keys $start] {
  expr {[regexp {^(FILLER|DECAP)} [lindex [dict get $start $name] 0]] || [$block findInst $name] ne "NULL" ? [continue] : $name}
}]

set report [open $::env(REPORTS_DIR)/c0_eco.rpt w]
foreach kind {added resized moved} {
  set masters [dict create]
  foreach inst [dict get $changes $kind] {
    dict incr masters [[$inst getMaster] getName]
    set name [$inst getName]
    puts $report [format "%-8s %-70s %-24s %s" $kind $name [[$inst getMaster] getName] \
      [expr {[dict exists $start $name] ? [lindex [dict get $start $name] 0] : "-"}]]
  }
  puts "C0 ECO: [llength [dict get $changes $kind]] cells $kind"
  dict for {master count} $masters { puts [format "C0 ECO:   %-28s %5d" $master $count] }
}
foreach name $removed { puts $report "removed  $name" }
close $report
set start_count [llength [lmap name [dict keys $start] {
  expr {[regexp {^(FILLER|DECAP|TAPCELL)} [lindex [dict get $start $name] 0]] ? [continue] : 1}
}]]
puts [format "C0 ECO: %d cells removed; %d start cells moved (resized ones too), %.2f%% of %d (limit 0.5%%)" \
  [llength $removed] $displaced [expr {100.0 * $displaced / $start_count}] $start_count]
if {$displaced > 0.005 * $start_count} { error "C0 ECO: $displaced start cells moved, over 0.5%" }
if {$slow_pins || $setup < 0.0 || $hold < 0.0} {
  puts "C0 ECO: the routed layout still misses: $slow_pins slow pins, setup $setup ps, hold $hold ps"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ECO DATABASE
# Written as the fill stage of the stock flow, whose final report and GDS merge then run on it, with
# the functional constraints.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
set_mode func
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
