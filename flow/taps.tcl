source $::env(PLATFORM_DIR)/openRoad/tapcell.tcl

# CHANNEL TAPS
# The stock step leaves the narrow rows of the macro channels without taps, so every row that
# still has none gets one at its west end.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set rows_with_tap {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} { continue }
  lassign [$inst getLocation] x y
  lappend taps_at_y($y) $x
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[info exists taps_at_y([$box yMin])]} {
    foreach x $taps_at_y([$box yMin]) {
      if {$x >= [$box xMin] && $x < [$box xMax]} { set has_tap 1 }
    }
  }
  if {$has_tap} { continue }
  set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus LOCKED
  incr added
}
puts "Taps: $added rows given a tap"
