source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(C0_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc fail {message} {
  error "C0 edit: $message"
}

# The database keeps brackets inside names escaped, as the layout's own names are.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { fail "no pin $pin on [$inst getName]" }
  return $iterm
}

proc reference_net {words} {
  lassign $words kind first second
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet $first]
    }
    pin {
      set net [[find_iterm [find_instance $first] $second] getNet]
    }
    port {
      set net [[$block findBTerm $first] getNet]
    }
    default { fail "unknown reference $words" }
  }
  if {$net eq "NULL"} { fail "reference $words has no net" }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# START CELLS
# Every cell of B0 with its master and place, against which the ECO's changes are counted.
set start_file [open $::env(C0_START_CELLS) w]
foreach inst [$block getInsts] {
  puts $start_file "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation] { }] [$inst getOrient]"
}
close $start_file

# PATCH
# Cells, nets and flops of the new cones, then the patch points moved onto them. A point's old net
# is noted, so that the logic that only it fed can be swept.
set new_cells {}
set new_flops [dict create]
set old_nets {}
set touched [dict create]
set patch [open $::env(C0_PATCH)]
while {[gets $patch line] >= 0} {
  set words [split [string trim $line] " "]
  switch [lindex $words 0] {
    net {
      if {[odb::dbNet_create $block [lindex $words 1]] eq "NULL"} { fail "cannot create net [lindex $words 1]" }
    }
    cell {
      lassign $words - name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { fail "no master $master_name" }
      set inst [odb::dbInst_create $block $master $name]
      if {$inst eq "NULL"} { fail "cannot create $name" }
      lappend new_cells $inst
    }
    flop {
      lassign $words - name master_name source
      set inst [odb::dbInst_create $block [$db findMaster $master_name] [db_name $name]]
      if {$inst eq "NULL"} { fail "cannot create flop $name" }
      lappend new_cells $inst
      dict set new_flops [$inst getName] $source
    }
    connect {
      set iterm [find_iterm [find_instance [lindex $words 1]] [lindex $words 2]]
      set net [reference_net [lrange $words 3 end]]
      $iterm connect $net
      dict set touched [$net getName] 1
    }
    reconnect {
      set iterm [find_iterm [find_instance [lindex $words 1]] [lindex $words 2]]
      set net [reference_net [lrange $words 3 end]]
      set old [$iterm getNet]
      if {$old eq $net} { fail "point [lindex $words 1]/[lindex $words 2] is already on [$net getName]" }
      $iterm disconnect
      $iterm connect $net
      dict set touched [$net getName] 1
      if {$old ne "NULL"} {
        lappend old_nets [$old getName]
        dict set touched [$old getName] 1
      }
    }
    point {}
    default {
      if {[string trim $line] ne ""} { fail "cannot read '$line'" }
    }
  }
}
close $patch
puts "C0 edit: [llength $old_nets] points reconnected, [llength $new_cells] cells added, [dict size $new_flops] of them flops"

# SWEEP
# A cell whose outputs all lost their loads goes, and so, in turn, do the cells that only it read.
# Registers, clock gates and macros never go.
set swept {}
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} { continue }
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { set loaded 1 }
  }
  if {$loaded || $driver eq ""} { continue }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [$driver isDoNotTouch] || [string match ICG* [$master getName]]} {
    continue
  }
  set outputs_loaded 0
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} { continue }
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} { set outputs_loaded 1 }
    }
    if {[llength [[$iterm getNet] getBTerms]]} { set outputs_loaded 1 }
  }
  if {$outputs_loaded} { continue }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  set outputs [lmap iterm [$driver getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }]
  lappend swept [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  foreach output [lsort -unique $outputs] {
    if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} { odb::dbNet_destroy $output }
  }
  lappend queue {*}$inputs
}
puts "C0 edit: [llength $swept] cells swept"

# FIRST PLACES
# Each new cell starts at the mean place of the cells that its nets join, weighted by net size, with
# the standing cells held; the new ones settle over a few rounds. The detailed placement of the ECO
# makes them legal later.
set location [dict create]
foreach inst $new_cells { dict set location [$inst getName] {} }
proc neighbour_places {inst location} {
  set sum_x 0.0
  set sum_y 0.0
  set weight 0.0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set others [lsearch -all -inline -not -exact [lmap other [$net getITerms] { $other getInst }] $inst]
    if {[llength $others] == 0 || [llength $others] > 40} { continue }
    set share [expr {1.0 / [llength $others]}]
    foreach other $others {
      set name [$other getName]
      if {[dict exists $location $name]} {
        set place [dict get $location $name]
        if {$place eq ""} { continue }
      } else {
        set place [center $other]
      }
      set sum_x [expr {$sum_x + $share * [lindex $place 0]}]
      set sum_y [expr {$sum_y + $share * [lindex $place 1]}]
      set weight [expr {$weight + $share}]
    }
  }
  if {$weight == 0.0} { return "" }
  list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set place [neighbour_places $inst $location]
    if {$place ne ""} { dict set location [$inst getName] $place }
  }
}
foreach inst $new_cells {
  set place [dict get $location [$inst getName]]
  if {$place eq ""} { fail "[$inst getName] has no placed neighbour" }
  $inst setLocation [expr {int([lindex $place 0])}] [expr {int([lindex $place 1])}]
  $inst setPlacementStatus PLACED
}

# CLOCKS
# A new flop joins a leaf net of the tree under the clock gate that clocks it in the RTL (or of the
# ungated tree of its clock port), the leaf whose flops stand nearest. A leaf takes new flops up to
# 15 sinks in all, so the tree's clusters of 12 stay near their size.
set leaf_limit 15
proc leaves_below {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set sinks {}
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[string match SDFH* $master]} {
        lappend sinks [$iterm getInst]
      }
    }
    if {[llength $sinks]} { lappend leaves [list $current $sinks] }
  }
  return $leaves
}

set leaf_of [dict create]
dict for {name source} $new_flops {
  set flop [find_instance $name]
  if {[string match port:* $source]} {
    set root [[$block findBTerm [string range $source 5 end]] getNet]
  } else {
    set root [[find_iterm [find_instance $source] GCLK] getNet]
  }
  lassign [center $flop] x y
  set best ""
  foreach leaf [leaves_below $root] {
    lassign $leaf net sinks
    if {[llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]] >= $leaf_limit} {
      continue
    }
    foreach sink $sinks {
      if {[dict exists $new_flops [$sink getName]]} { continue }
      lassign [center $sink] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $sink] }
    }
  }
  if {$best eq ""} { fail "no leaf of $source has room for $name" }
  lassign $best distance net sink
  [find_iterm $flop CLK] connect $net
  dict set leaf_of $name [list $net $sink]
  dict set touched [$net getName] 1
}
puts "C0 edit: [dict size $leaf_of] flops on the clock tree"

# SCAN CHAINS
# The chains as stitched, from each scan input through buffers and inverters to the scan output.
# Follows a scan input back to its flop or port.
proc scan_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { return $inst }
    if {![regexp {^(BUF|INV|HB)} $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set next_flop [dict create]
set heads [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_flops [$inst getName]]} { continue }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} { continue }
  set source [scan_source $net]
  if {$source eq ""} { fail "scan input of [$inst getName] has no flop or port behind it" }
  if {[string match *dbBTerm* $source]} {
    if {![regexp {^scan_in\[(\d+)\]$} [$source getName] -> chain]} { fail "[$inst getName] is fed by [$source getName]" }
    dict set heads $chain $inst
  } else {
    dict set next_flop [$source getName] $inst
  }
}
set chains [dict create]
foreach chain [lsort -integer [dict keys $heads]] {
  set members [list [dict get $heads $chain]]
  while {[dict exists $next_flop [[lindex $members end] getName]]} {
    lappend members [dict get $next_flop [[lindex $members end] getName]]
  }
  dict set chains $chain $members
}
if {[dict size $chains] != 16} { fail "found [dict size $chains] scan chains, not 16" }

# Follows a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Each new flop follows the nearest flop of a chain of its own clock, on its own leaf net where one
# is free, in a chain that stays within four flops of the mean length after the ECO. It is never put
# first or last, so the scan ports keep their nets, and it takes the scan enable of the flop that it
# follows.
set domain [dict create]
set length [dict create]
dict for {chain members} $chains {
  dict set domain $chain [clock_port [[[lindex $members 0] findITerm CLK] getNet]]
  dict set length $chain [llength $members]
}
set inserted [dict create]
set order [lsort -command {apply {{a b} {
  expr {[lindex $a 1] < [lindex $b 1] ? -1 : [lindex $a 1] > [lindex $b 1] ? 1 : [string compare [lindex $a 0] [lindex $b 0]]}
}}} [lmap name [dict keys $new_flops] { list $name [lindex [center [find_instance $name]] 0] }]]
foreach item $order {
  set name [lindex $item 0]
  set flop [find_instance $name]
  set clock [clock_port [[find_iterm $flop CLK] getNet]]
  set chains_of_clock [lmap chain [dict keys $chains] { expr {[dict get $domain $chain] eq $clock ? $chain : [continue]} }]
  if {![llength $chains_of_clock]} { fail "no chain runs on $clock for $name" }
  set flops_of_clock 0
  foreach chain $chains_of_clock { incr flops_of_clock [dict get $length $chain] }
  set added_of_clock [llength [lmap other [dict keys $new_flops] {
    expr {[clock_port [[find_iterm [find_instance $other] CLK] getNet]] eq $clock ? 1 : [continue]}
  }]]
  set cap [expr {int(ceil(double($flops_of_clock + $added_of_clock - [dict size $inserted]) / [llength $chains_of_clock])) + 4}]

  lassign [center $flop] x y
  set leaf [[find_iterm $flop CLK] getNet]
  set best ""
  foreach chain $chains_of_clock {
    if {[dict get $length $chain] >= $cap} { continue }
    set members [dict get $chains $chain]
    foreach member [lrange $members 0 end-1] {
      lassign [center $member] member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y) + ([[$member findITerm CLK] getNet] eq $leaf ? 0 : 1000000)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $chain $member] }
    }
  }
  if {$best eq ""} { fail "no chain has room for $name" }
  lassign $best distance chain member
  set members [dict get $chains $chain]
  set position [lsearch -exact $members $member]
  set next [lindex $members [expr {$position + 1}]]

  set hop [[find_iterm $next SI] getNet]
  [find_iterm $flop SI] connect $hop
  [find_iterm $next SI] disconnect
  [find_iterm $next SI] connect [[find_iterm $flop QN] getNet]
  [find_iterm $flop SE] connect [[find_iterm $member SE] getNet]
  foreach net [list $hop [[find_iterm $flop QN] getNet] [[find_iterm $member SE] getNet]] {
    dict set touched [$net getName] 1
  }

  dict set chains $chain [linsert $members [expr {$position + 1}] $flop]
  dict incr length $chain
  dict set inserted $name $chain
}

# The stitching report in the placement log's form, which the scan shift check reads, then each
# chain's order.
set report [open $::env(C0_SCAN_REPORT) w]
foreach chain [lsort -integer [dict keys $chains]] {
  puts $report "Scan: chain $chain on [dict get $domain $chain], [dict get $length $chain] flops"
}
foreach chain [lsort -integer [dict keys $chains]] {
  set index 0
  foreach inst [dict get $chains $chain] {
    puts $report [format "chain %2d %5d %s%s" $chain $index [$inst getName] \
      [expr {[dict exists $inserted [$inst getName]] ? " (C0)" : ""}]]
    incr index
  }
}
close $report
dict for {chain members} $chains {
  puts "C0 edit: chain $chain on [dict get $domain $chain], [dict get $length $chain] flops"
}

# CHANGES
# The new cells, the swept ones and the nets whose pins changed, then the database and its netlist
# for the proof.
set touched_file [open $::env(C0_TOUCHED) w]
foreach name [lsort [dict keys $touched]] {
  if {[$block findNet $name] ne "NULL"} { puts $touched_file $name }
}
close $touched_file

set changes [open $::env(C0_CHANGES) w]
foreach inst $new_cells {
  lassign [center $inst] x y
  puts $changes [format "added   %-70s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach item $swept {
  puts $changes [format "swept   %-70s %s" {*}$item]
}
dict for {name leaf} $leaf_of {
  puts $changes [format "clock   %-70s %-40s beside %s" $name [[lindex $leaf 0] getName] [[lindex $leaf 1] getName]]
}
close $changes

write_db $::env(C0_EDIT_ODB)
write_verilog -remove_cells [find_physical_only_masters] $::env(C0_EDIT_NETLIST)
