set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# BANKS BY QUERY
# The last two indexes of a bank's name are its buffer and bank.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} { continue }
  set indexes [regexp -all -inline {\d+} [regsub -all {fakeram_256x64} [$inst getName] {}]]
  lassign [lrange $indexes end-1 end] buffer bank
  dict set banks $buffer,$bank $inst
}
if {[dict size $banks] != 16} {
  error "Expected 16 banks of fakeram_256x64 with distinct buffer and bank indexes, found [dict size $banks]"
}

# BANDS
# South band 6 um and north band 13 um; the lane band between the macro rows takes the rest. The
# lane band carries the east-west crossbar and overflowed its tracks with bands of 8 and 16 um.
set macro_master [[dict get $banks 0,0] getMaster]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set north_band $::env(MACRO_NORTH_BAND)
set south_band $::env(MACRO_SOUTH_BAND)
set side_column 20.0
set channel 12.0
set north_row_y [expr {$core_y1 - $north_band - $macro_height}]
set south_row_y [expr {$core_y0 + $south_band}]
if {$north_row_y - $south_row_y - $macro_height < 20.0} {
  error "Lane band of [expr {$north_row_y - $south_row_y - $macro_height}] um is too thin"
}

# COLUMNS
# Banks 2j and 2j+1 face each other across a pin channel, since every signal pin is on one long edge.
set pair_width [expr {2 * $macro_width + $channel}]
set gap [expr {($core_x1 - $core_x0 - 2 * $side_column - 4 * $pair_width) / 3.0}]
if {$gap < 0} { error "Core of [expr {$core_x1 - $core_x0}] um is too narrow for four macro pairs" }

set site_width 0.054
set row_height 0.270
set halo 2.0
foreach key [lsort [dict keys $banks]] {
  lassign [split $key ,] buffer bank
  set inst [dict get $banks $key]
  set pair [expr {$bank / 2}]
  set x [expr {$core_x0 + $side_column + $pair * ($pair_width + $gap)}]
  if {$bank % 2} {
    set x [expr {$x + $macro_width + $channel}]
  }
  # Buffer 0 fills the north row and buffer 1 the south row, mirrored about the lane band.
  if {$buffer == 0} {
    set y $north_row_y
    set orientation [expr {$bank % 2 ? "R0" : "MY"}]
  } else {
    set y $south_row_y
    set orientation [expr {$bank % 2 ? "MX" : "R180"}]
  }
  set x [expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}]
  set y [expr {$core_y0 + $row_height * round(($y - $core_y0) / $row_height)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM

  # Keep-out around each bank
  set margin [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $margin $margin $margin $margin
}
