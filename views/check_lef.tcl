source [file join [file dirname [info script]] load.tcl]
set lef $::env(VIEWS_CHECK_LEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { views_fail lef "[file tail $lef] has no macro $design" }

# OUTLINE
set file [open $::env(VIEWS_DEF)]
while {[gets $file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} break
}
close $file
set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) / $dbu}]
set width [$master getWidth]
set height [$master getHeight]
if {$width != round(($x1 - $x0) * $scale) || $height != round(($y1 - $y0) * $scale)} {
  views_fail lef "[file tail $lef] is [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um, the DEF's die [expr {($x1 - $x0) / double($dbu)}] x [expr {($y1 - $y0) / double($dbu)}] um"
}

# PINS
# Signal pins must be the netlist's ports, each with a shape on the block's edge, since the top
# reaches them from outside the obstruction. VDD and VSS must be supply pins with shapes.
set ports {}
set file [open $work/ports.txt]
while {[gets $file line] >= 0} { dict set ports [lindex $line 1] 1 }
close $file

set signals {}
set layers {}
set supplies {}
set inside {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [$mterm getSigType] [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]] [llength $boxes]]
    continue
  }
  dict set signals $name 1
  foreach layer [lsort -unique [lmap box $boxes { [$box getTechLayer] getName }]] { dict incr layers $layer }
  set edge 0
  foreach box $boxes {
    if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= $width || [$box yMax] >= $height} { set edge 1 }
  }
  if {!$edge} { lappend inside $name }
}
set missing [lmap name [dict keys $ports] { expr {[dict exists $signals $name] ? [continue] : $name} }]
set extra [lmap name [dict keys $signals] { expr {[dict exists $ports $name] ? [continue] : $name} }]
if {[llength $missing] || [llength $extra]} {
  views_fail lef "[file tail $lef] has [dict size $signals] signal pins for the netlist's [dict size $ports] ports: [llength $missing] missing ([lrange $missing 0 4]), [llength $extra] extra ([lrange $extra 0 4])"
}
if {[llength $inside]} { views_fail lef "[llength $inside] pins without a shape on the block's edge, first [lindex $inside 0]" }
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supplies $name] || [lindex [dict get $supplies $name] 0] ne $type || [lindex [dict get $supplies $name] 2] == 0} {
    views_fail lef "[file tail $lef] has no $type pin $name with shapes"
  }
}

# OBSTRUCTIONS
foreach layer $::env(VIEWS_OBS_LAYERS) {
  set whole 0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      set whole 1
    }
  }
  if {!$whole} { views_fail lef "[file tail $lef] leaves part of $layer open" }
}

puts "views-lef: [file tail $lef], [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um as the die, [dict size $signals] signal pins as the netlist's ports, all on the edge"
puts "views-lef: signal pins on [join [lmap {layer count} $layers { string cat "$layer $count" }] {, }]"
dict for {name supply} $supplies {
  puts "views-lef: $name [lindex $supply 0], [lindex $supply 2] shapes on [join [lindex $supply 1] {, }]"
}
puts "views-lef: [join $::env(VIEWS_OBS_LAYERS) {, }] obstructed over the whole block"
