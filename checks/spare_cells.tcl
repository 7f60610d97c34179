set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

set failures 0
proc result {name ok text} {
  global failures
  puts [format "%-5s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr failures }
}
set block [ord::get_db_block]
proc um {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

# ISLAND MIX
# The specification's Spare cells table, and the distance limit of its grid.
set mix {
  INVx2_ASAP7_75t_R    2
  BUFx2_ASAP7_75t_R    1
  NAND2xp5_ASAP7_75t_R 2
  NOR2xp33_ASAP7_75t_R 2
  AOI22xp5_ASAP7_75t_R 1
  OAI22xp5_ASAP7_75t_R 1
  XOR2xp5_ASAP7_75t_R  1
  SDFHx1_ASAP7_75t_R   1
  TIELOx1_ASAP7_75t_R  1
}
set distance_limit 30.0
set area_share {0.8 1.2}

# SPARES BY NAME
# A spare is named spare_ISLAND_CELL; its island is the number.
set islands [dict create]
set cells {}
set cell_area 0.0
set spare_area 0.0
set name_faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} { continue }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![string match spare_* [$inst getName]]} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {![regexp {^spare_(\d+)_\S+$} [$inst getName] -> island]} {
    lappend name_faults "[$inst getName] names no island"
    continue
  }
  dict lappend islands $island $inst
  set spare_area [expr {$spare_area + $area}]
}

set mix_faults $name_faults
dict for {island insts} $islands {
  set found [dict create]
  foreach inst $insts { dict incr found [[$inst getMaster] getName] }
  dict for {master count} $mix {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have != $count} { lappend mix_faults "island $island has $have $master, not $count" }
  }
  dict for {master count} $found {
    if {![dict exists $mix $master]} { lappend mix_faults "island $island has $count $master" }
  }
}
if {[dict size $islands] == 0} { lappend mix_faults "no spare cells in $::env(CHECK_DEF)" }
set spares_per_island [tcl::mathop::+ {*}[dict values $mix]]
result spare_islands [expr {[llength $mix_faults] == 0}] [expr {[llength $mix_faults] ? [join [lrange $mix_faults 0 5] "; "] : \
  "[dict size $islands] islands of $spares_per_island cells, [expr {[dict size $islands] * $spares_per_island}] spares"}]

# AREA
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
result spare_area [expr {$share >= [lindex $area_share 0] && $share <= [lindex $area_share 1]}] \
  [format "%.1f um2 of spares, %.2f%% of %.1f um2 of other cells (%.1f to %.1f%%)" $spare_area $share $cell_area {*}$area_share]

# GRID
# The centre of an island is the mean of its cells' centres. The islands must stand in full columns
# and rows, one island at each crossing, so a missing or misplaced island leaves a hole.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set centres [dict create]
dict for {island insts} $islands {
  set xs [lmap inst $insts { lindex [centre $inst] 0 }]
  set ys [lmap inst $insts { lindex [centre $inst] 1 }]
  dict set centres $island [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Groups of coordinates that lie within 5 um of the one before; returns each group's mean.
proc clusters {values} {
  set groups {}
  set group {}
  foreach value [lsort -real $values] {
    if {[llength $group] && $value - [lindex $group end] > [ord::microns_to_dbu 5.0]} {
      lappend groups [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
      set group {}
    }
    lappend group $value
  }
  if {[llength $group]} { lappend groups [expr {[tcl::mathop::+ {*}$group] / [llength $group]}] }
  return $groups
}
proc nearest {centres value} {
  set best 0
  for {set i 1} {$i < [llength $centres]} {incr i} {
    if {abs([lindex $centres $i] - $value) < abs([lindex $centres $best] - $value)} { set best $i }
  }
  return $best
}
set columns [clusters [lmap point [dict values $centres] { lindex $point 0 }]]
set rows [clusters [lmap point [dict values $centres] { lindex $point 1 }]]
set crossings [dict create]
dict for {island point} $centres {
  dict lappend crossings "[nearest $columns [lindex $point 0]],[nearest $rows [lindex $point 1]]" $island
}
set grid_faults {}
for {set row 0} {$row < [llength $rows]} {incr row} {
  for {set column 0} {$column < [llength $columns]} {incr column} {
    set place [format "column %d (x %.1f um), row %d (y %.1f um)" $column [um [lindex $columns $column]] $row [um [lindex $rows $row]]]
    if {![dict exists $crossings $column,$row]} {
      lappend grid_faults "no island at $place"
    } elseif {[llength [dict get $crossings $column,$row]] > 1} {
      lappend grid_faults "islands [dict get $crossings $column,$row] share $place"
    }
  }
}
proc spacings {centres} {
  set steps {}
  for {set i 1} {$i < [llength $centres]} {incr i} { lappend steps [um [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]] }
  if {![llength $steps]} { return "-" }
  format "%.1f to %.1f um" [tcl::mathfunc::min {*}$steps] [tcl::mathfunc::max {*}$steps]
}
if {[dict size $centres] == 0} { lappend grid_faults "no islands" }
result spare_grid [expr {[llength $grid_faults] == 0}] [expr {[llength $grid_faults] ? \
  "[llength $grid_faults] faults: [join [lrange $grid_faults 0 3] {; }]" : \
  "[llength $columns] columns [spacings $columns] apart and [llength $rows] rows [spacings $rows] apart"}]

# DISTANCE
# The Manhattan distance from each other cell's centre to the nearest island centre. Islands are kept
# in squares of the limit's size, so that only the nine squares around a cell need a look.
set limit [ord::microns_to_dbu $distance_limit]
set squares [dict create]
dict for {island point} $centres {
  lassign $point x y
  dict lappend squares "[expr {int($x / $limit)}],[expr {int($y / $limit)}]" $point
}
set worst -1
set worst_cell ""
set far 0
foreach inst [expr {[dict size $centres] ? $cells : {}}] {
  lassign [centre $inst] x y
  set column [expr {int($x / $limit)}]
  set row [expr {int($y / $limit)}]
  set best ""
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      if {![dict exists $squares [expr {$column + $dx}],[expr {$row + $dy}]]} { continue }
      foreach point [dict get $squares [expr {$column + $dx}],[expr {$row + $dy}]] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
      }
    }
  }
  if {$best eq "" || $best > $limit} {
    incr far
    set best [tcl::mathfunc::min {*}[lmap point [dict values $centres] { expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)} }]]
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell $inst
  }
}
result spare_distance [expr {[llength $cells] > 0 && [dict size $centres] > 0 && $far == 0}] [expr {$worst_cell eq "" ? "no cells or no islands" : \
  [format "%d of %d cells over %.0f um from an island; worst %.2f um, %s at (%.1f, %.1f) um" $far [llength $cells] $distance_limit \
    [um $worst] [$worst_cell getName] {*}[lmap value [centre $worst_cell] { um $value }]]}]

# TIES AND OUTPUTS
# Every input of a spare, the flop's clock among them, is on the net of its own island's tie cell,
# and no output of a spare drives anything.
set tie_faults [expr {[dict size $islands] ? {} : {{no islands}}}]
set output_faults $tie_faults
set tied 0
dict for {island insts} $islands {
  set tie_net NULL
  foreach inst $insts {
    if {[[$inst getMaster] getType] eq "CORE_TIELOW"} { set tie_net [[$inst findITerm L] getNet] }
  }
  if {$tie_net eq "NULL"} { lappend tie_faults "island $island has no tie net" }
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || $net ne $tie_net} {
          lappend tie_faults "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
        } else {
          incr tied
        }
      } elseif {[$iterm isOutputSignal] && [[$inst getMaster] getType] ne "CORE_TIELOW" && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { lappend output_faults "$pin drives [$net getName]" }
      }
    }
  }
}
result spare_ties [expr {[llength $tie_faults] == 0}] [expr {[llength $tie_faults] ? \
  [join [lrange $tie_faults 0 5] "; "] : "$tied inputs on their island's tie net"}]
result spare_outputs [expr {[llength $output_faults] == 0}] [expr {[llength $output_faults] ? \
  [join [lrange $output_faults 0 5] "; "] : "no spare output connected"}]

# KEEP-OUTS
set keep_faults [expr {[dict size $islands] ? {} : {{no islands}}}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lassign [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}] west south east north
  lappend keep_outs [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
}
dict for {island insts} $islands {
  foreach inst $insts {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} { lappend keep_faults "[$inst getName] is [$inst getPlacementStatus]" }
    set box [$inst getBBox]
    foreach area $keep_outs {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} { lappend keep_faults "[$inst getName] in a macro keep-out" }
    }
  }
}
result spare_placement [expr {[llength $keep_faults] == 0}] [expr {[llength $keep_faults] ? \
  [join [lrange $keep_faults 0 5] "; "] : "every spare placed, none in the [llength $keep_outs] macro keep-outs"}]

if {$failures} {
  puts "spare-cells: FAIL, $failures failed"
  exit 1
}
puts "spare-cells: PASS"
