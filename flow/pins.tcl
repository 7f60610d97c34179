set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# Ports of a prefix, buses in bit order.
proc ports_of {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} { lappend names $name }
  }
  return [lsort -dictionary $names]
}

# Track positions of a layer inside a span, in database units.
proc tracks_of {block tech layer_name low high} {
  set grid [$block findTrackGrid [$tech findLayer $layer_name]]
  set layer [$tech findLayer $layer_name]
  set positions {}
  set list [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  foreach position $list {
    if {$position >= $low && $position <= $high} { lappend positions $position }
  }
  return $positions
}

# Pins of one edge take evenly spaced tracks, in the order given.
proc place_edge {names tracks edge layer_name die} {
  set stride [expr {double([llength $tracks]) / [llength $names]}]
  set index 0
  foreach name $names {
    set track [lindex $tracks [expr {int($index * $stride + $stride / 2)}]]
    place_edge_pin $name $track $edge $layer_name $die
    incr index
  }
}

proc place_edge_pin {name track edge layer_name die} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set length 0.4
  set position [ord::dbu_to_microns $track]
  switch $edge {
    north { set location [list $position [ord::dbu_to_microns [$die yMax]]]; set size [list $width $length] }
    south { set location [list $position [ord::dbu_to_microns [$die yMin]]]; set size [list $width $length] }
    west  { set location [list [ord::dbu_to_microns [$die xMin]] $position]; set size [list $length $width] }
    east  { set location [list [ord::dbu_to_microns [$die xMax]] $position]; set size [list $length $width] }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

set core [$block getCoreArea]
# North and south pins on M5, west and east pins on M4.
set vertical_layer M5
set horizontal_layer M4
set north_tracks [tracks_of $block $tech $vertical_layer [$core xMin] [$core xMax]]
set side_tracks [tracks_of $block $tech $horizontal_layer [$core yMin] [$core yMax]]

# WEST AND EAST
# A level may hold these pins to the lane band, between the keep-outs of the two macro rows, so that
# no port net has to cross a row. There they alternate between M4 and M6, so that each layer takes
# every third or fourth track.
if {[info exists ::env(SIDE_PINS_IN_LANE_BAND)] && $::env(SIDE_PINS_IN_LANE_BAND)} {
  # The macro script puts each row on the row grid, so the band edges are snapped alike.
  set bank_height [[[ord::get_db] findMaster fakeram_256x64] getHeight]
  set keep_out [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 1]]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set south_row [expr {$row_height * round([ord::microns_to_dbu $::env(MACRO_SOUTH_BAND)] / double($row_height))}]
  set north_row [expr {$row_height * round(([$core dy] - [ord::microns_to_dbu $::env(MACRO_NORTH_BAND)] - $bank_height) / double($row_height))}]
  set band_low [expr {[$core yMin] + $south_row + $bank_height + $keep_out}]
  set band_high [expr {[$core yMin] + $north_row - $keep_out}]
  set band_layers [list $horizontal_layer M6]
  foreach {pattern edge} {rast_* west shd_* east} {
    set names [ports_of $block $pattern]
    foreach layer_name $band_layers offset {0 1} {
      set layer_names {}
      for {set index $offset} {$index < [llength $names]} {incr index 2} {
        lappend layer_names [lindex $names $index]
      }
      place_edge $layer_names [tracks_of $block $tech $layer_name $band_low $band_high] $edge $layer_name $die
    }
  }
  puts [format "Pins: west and east in the lane band, %.2f to %.2f um" [ord::dbu_to_microns $band_low] [ord::dbu_to_microns $band_high]]
} else {
  place_edge [ports_of $block rast_*] $side_tracks west $horizontal_layer $die
  place_edge [ports_of $block shd_*] $side_tracks east $horizontal_layer $die
}

# PASS-THROUGH
# Every second track of the north edge carries the bus, and each bit leaves south at the x where it entered.
# The valid bit takes the middle of the bus, next to the clock gate of the stage it enables, whose
# clock arrives early.
set texture_in_data [ports_of $block tex_in_data*]
set texture_out_data [ports_of $block tex_out_data*]
set half [expr {[llength $texture_in_data] / 2}]
set texture_in [concat [lrange $texture_in_data 0 $half-1] [ports_of $block tex_in_valid] [lrange $texture_in_data $half end]]
set texture_out [concat [lrange $texture_out_data 0 $half-1] [ports_of $block tex_out_valid] [lrange $texture_out_data $half end]]
set north_others [concat [ports_of $block ctl_*] [ports_of $block l2_*]]
set clock_ports {clk ctrl_clk rst_n ctrl_rst_n}
set north_count [expr {[llength $texture_in] + [llength $north_others] + [llength $clock_ports]}]
set stride [expr {double([llength $north_tracks]) / $north_count}]
if {$stride < 2} { error "North edge has [llength $north_tracks] tracks for $north_count pins" }

set slots {}
set texture_slots {}
set other_slots {}
for {set index 0} {$index < $north_count} {incr index} {
  lappend slots [lindex $north_tracks [expr {int(($index + 0.5) * $stride)}]]
}
set texture_step [expr {double($north_count) / [llength $texture_in]}]
for {set index 0} {$index < [llength $texture_in]} {incr index} {
  set taken([expr {int($index * $texture_step)}]) 1
}
set free {}
for {set index 0} {$index < $north_count} {incr index} {
  if {[info exists taken($index)]} {
    lappend texture_slots [lindex $slots $index]
  } else {
    lappend free [lindex $slots $index]
  }
}

foreach in_name $texture_in out_name $texture_out track $texture_slots {
  place_edge_pin $in_name $track north $vertical_layer $die
  place_edge_pin $out_name $track south $vertical_layer $die
}

# NORTH
# Clocks and resets take the free tracks nearest the north centre, control west of them and L2 east.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set by_distance [lsort -integer -command [list apply {{middle a b} {
  expr {abs($a - $middle) - abs($b - $middle)}
}} $middle] $free]
set centre [lrange $by_distance 0 [expr {[llength $clock_ports] - 1}]]
foreach name $clock_ports track [lsort -integer $centre] {
  place_edge_pin $name $track north $vertical_layer $die
}
set rest [lsort -integer [lrange $by_distance [llength $clock_ports] end]]
foreach name $north_others track $rest {
  place_edge_pin $name $track north $vertical_layer $die
}

# SOUTH
# The scan enable sits at the south centre. Each chain's input and output stand side by side,
# the pairs spread along the edge so that a chain can serve one strip of the core.
place_edge_pin scan_en [lindex $by_distance 0] south $vertical_layer $die
set south_free [lsort -integer [lrange $by_distance 1 end]]
set scan_inputs [ports_of $block scan_in*]
set scan_outputs [ports_of $block scan_out*]
set chains [llength $scan_inputs]
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [expr {int(($chain + 0.5) * [llength $south_free] / $chains)}]
  place_edge_pin [lindex $scan_inputs $chain] [lindex $south_free $index] south $vertical_layer $die
  place_edge_pin [lindex $scan_outputs $chain] [lindex $south_free [expr {$index + 1}]] south $vertical_layer $die
}

# Every port must have a place.
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "Port [$bterm getName] has no place on the edge"
  }
}
