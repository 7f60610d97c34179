# Places a cell at the free position nearest to x, y, searching a window that widens where the rows
# around the point are full, and takes its sites out of the gaps.
proc place_spare {inst x y} {
  upvar 1 gaps gaps orients orients row_height row_height site site dbu dbu
  set width [[$inst getMaster] getWidth]
  foreach reach {6 12 24} {
    set window [expr {$reach * $dbu}]
    set best {}
    dict for {row_y row_gaps} $gaps {
      if {abs($row_y + $row_height / 2 - $y) > $window} { continue }
      set index 0
      foreach gap $row_gaps {
        lassign $gap from to
        if {$to - $from >= $width && $from < $x + $window && $to > $x - $window} {
          set left [expr {min(max($x - $width / 2, $from), $to - $width)}]
          set left [expr {$from + ($left - $from) / $site * $site}]
          set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row_y $index $left] }
        }
        incr index
      }
    }
    if {$best ne ""} { break }
  }
  if {$best eq ""} { error "spares: no free sites for [$inst getName] near [expr {$x / $dbu}] [expr {$y / $dbu}] um" }

  lassign $best cost row_y index left
  lassign [lindex [dict get $gaps $row_y] $index] from to
  set pieces {}
  if {$left > $from} { lappend pieces [list $from $left] }
  if {$to > $left + $width} { lappend pieces [list [expr {$left + $width}] $to] }
  dict set gaps $row_y [lreplace [dict get $gaps $row_y] $index $index {*}$pieces]
  $inst setOrient [dict get $orients $row_y]
  $inst setLocation $left $row_y
  $inst setPlacementStatus FIRM
}

# SPARE CELL ISLANDS
# The islands are built inside a procedure, so that the variables of the ECO script that sources
# this one stay as they were.
proc add_spare_islands {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set dbu [expr {double([$block getDefUnits])}]

  # ISLAND
  # The specification's mix, widest cell first so that the flop takes the longest gap near the grid
  # point. The tie cell comes last and holds every input of its island.
  set island_cells {
    flop_0  SDFHx1_ASAP7_75t_R
    xor2_0  XOR2xp5_ASAP7_75t_R
    aoi22_0 AOI22xp5_ASAP7_75t_R
    oai22_0 OAI22xp5_ASAP7_75t_R
    buf_0   BUFx2_ASAP7_75t_R
    inv_0   INVx2_ASAP7_75t_R
    inv_1   INVx2_ASAP7_75t_R
    nand2_0 NAND2xp5_ASAP7_75t_R
    nand2_1 NAND2xp5_ASAP7_75t_R
    nor2_0  NOR2xp33_ASAP7_75t_R
    nor2_1  NOR2xp33_ASAP7_75t_R
    tie     TIELOx1_ASAP7_75t_R
  }
  set island_area 0.0
  foreach {cell master_name} $island_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set island_area [expr {$island_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }

  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] is already in the design" }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} { continue }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }

  # KEEP-OUTS
  set keep_outs {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lassign [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}] \
      west south east north
    lappend keep_outs [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
      [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
  }

  # GRID
  # Columns stand in the middle of each strip of the core that no macro keep-out crosses: the west
  # and east columns, the pin channel of each macro pair and the gap between pairs. Rows are spread
  # evenly over the core height, as many as give 1% of the cell area.
  set columns {}
  set free_from [$core xMin]
  foreach span [lsort -integer -index 0 [lmap area $keep_outs { list [lindex $area 0] [lindex $area 2] }]] {
    lassign $span from to
    if {$from > $free_from} { lappend columns [expr {($free_from + $from) / 2}] }
    set free_from [expr {max($free_from, $to)}]
  }
  if {$free_from < [$core xMax]} { lappend columns [expr {($free_from + [$core xMax]) / 2}] }

  set row_count [expr {max(1, round(0.01 * $cell_area / $island_area / [llength $columns]))}]
  set pitch [expr {[$core dy] / double($row_count)}]
  set grid {}
  for {set row 0} {$row < $row_count} {incr row} {
    foreach x $columns {
      lappend grid [list $x [expr {round([$core yMin] + ($row + 0.5) * $pitch)}]]
    }
  }
  puts [format "spares: %d islands of %.3f um2, %d columns and %d rows %.2f um apart, for %.1f um2 of cells" \
    [llength $grid] $island_area [llength $columns] $row_count [expr {$pitch / $dbu}] $cell_area]

  # FREE SITES
  # Each row segment less its placed cells and the keep-outs, as gaps of whole sites, keyed by the
  # row's y. The ECO has taken the fill out and placed its patch by now, so the spares need no
  # placed cell to move.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set used [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "UNPLACED"} { continue }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict lappend used $y [list [$box xMin] [$box xMax]]
    }
  }
  foreach area $keep_outs {
    lassign $area x0 y0 x1 y1
    foreach row [$block getRows] {
      set y [[$row getBBox] yMin]
      if {$y + $row_height > $y0 && $y < $y1} { dict lappend used $y [list $x0 $x1] }
    }
  }

  set gaps [dict create]
  set orients [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site [$row getSpacing]
    dict set orients $y [$row getOrient]
    set x [$box xMin]
    foreach span [expr {[dict exists $used $y] ? [lsort -integer -index 0 [dict get $used $y]] : {}}] {
      lassign $span from to
      if {$to <= $x} { continue }
      if {$from >= [$box xMax]} { break }
      if {$from > $x} { dict lappend gaps $y [list $x [expr {$x + ($from - $x) / $site * $site}]] }
      set x [expr {[$box xMin] + ($to - [$box xMin] + $site - 1) / $site * $site}]
    }
    if {$x < [$box xMax]} { dict lappend gaps $y [list $x [$box xMax]] }
  }

  # ISLANDS
  # Every input, the flop's clock too, is tied low by the island's own tie cell, and every output is
  # left open. The spares and their tie nets are then kept from repair, which would otherwise size
  # them or take them for its own use; a cell marked so can no longer be connected.
  set report [open $::env(REPORTS_DIR)/c0_spares.rpt w]
  puts $report [format "%-6s %-22s %-22s %9s %9s" island instance master x y]
  set index 0
  set worst 0
  foreach point $grid {
    lassign $point x y
    set island [format %03d $index]
    set insts {}
    foreach {cell master_name} $island_cells {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] spare_${island}_$cell]
      place_spare $inst $x $y
      lappend insts $inst
    }

    set net [odb::dbNet_create $block spare_${island}_low]
    [[lindex $insts end] findITerm L] connect $net
    foreach inst [lrange $insts 0 end-1] {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $net }
      }
    }
    $net setDoNotTouch 1
    foreach inst $insts { $inst setDoNotTouch 1 }

    foreach inst $insts {
      lassign [$inst getLocation] left bottom
      set worst [expr {max($worst, abs($left - $x) + abs($bottom - $y))}]
      puts $report [format "%-6s %-22s %-22s %9.3f %9.3f" $island [$inst getName] [[$inst getMaster] getName] \
        [expr {$left / $dbu}] [expr {$bottom / $dbu}]]
    }
    incr index
  }
  close $report

  set spare_area [expr {$index * $island_area}]
  puts [format "spares: %d cells in %d islands, %.1f um2, %.2f%% of the cell area; every spare within %.2f um of its grid point" \
    [expr {$index * [llength $island_cells] / 2}] $index $spare_area [expr {100.0 * $spare_area / $cell_area}] \
    [expr {$worst / $dbu}]]
}

add_spare_islands
global_connect
