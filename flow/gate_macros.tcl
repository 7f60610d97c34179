# Fails on a bank outside the core, off the manufacturing grid or the site grid of the rows,
# overlapping another macro or a cell, or away from its row, column and orientation in the floorplan.
source [file join [file dirname [info script]] gate_load.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]

# The floorplan puts each bank on the site grid of the rows, so that the rows beside it stay whole.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set faults {}

# Buffer and bank from the last two indexes of the instance name.
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set indexes [regexp -all -inline {\d+} [regsub -all {fakeram_256x64} [$inst getName] {}]]
  lassign [lrange $indexes end-1 end] buffer bank
  if {[dict exists $banks $buffer,$bank]} { lappend faults "[$inst getName] repeats bank $buffer,$bank" }
  dict set banks $buffer,$bank $inst
}
if {[dict size $banks] != 16} { lappend faults "[dict size $banks] banks, not 16" }

# PLACE
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
dict for {key inst} $banks {
  lassign [split $key ,] buffer bank
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} { lappend faults "$name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is off the manufacturing grid" }
  if {($x - [$core xMin]) % $site_width} { lappend faults "$name at x [ord::dbu_to_microns $x] is off the placement grid of the rows" }
  if {([$box yMin] > $middle) != ($buffer == 0)} { lappend faults "$name is not in the row of buffer $buffer" }
  set wanted [expr {$bank % 2 ? ($buffer == 0 ? "R0" : "MX") : ($buffer == 0 ? "MY" : "R180")}]
  if {[$inst getOrient] ne $wanted} { lappend faults "$name is [$inst getOrient], not $wanted" }
  if {$bank > 0 && [dict exists $banks $buffer,[expr {$bank - 1}]]} {
    if {[[[dict get $banks $buffer,[expr {$bank - 1}]] getBBox] xMax] > [$box xMin]} { lappend faults "$name is out of column order" }
  }
  if {$buffer == 1 && [dict exists $banks 0,$bank]} {
    if {[[[dict get $banks 0,$bank] getBBox] xMin] != [$box xMin]} { lappend faults "$name is not in the column of bank $bank" }
  }
}

# OVERLAPS
# Macros with their halos against each other, and standard cells inside a macro.
set keys [dict keys $banks]
foreach first $keys {
  set a [[dict get $banks $first] getBBox]
  foreach second $keys {
    if {$second <= $first} { continue }
    set b [[dict get $banks $second] getBBox]
    if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      lappend faults "[[dict get $banks $first] getName] overlaps [[dict get $banks $second] getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} { continue }
  set c [$inst getBBox]
  dict for {key bank} $banks {
    set b [$bank getBBox]
    if {[$c xMax] > [$b xMin] && [$c xMin] < [$b xMax] && [$c yMax] > [$b yMin] && [$c yMin] < [$b yMax]} {
      lappend faults "[$inst getName] overlaps [$bank getName]"
    }
  }
}

gate_result gate_macros $faults
