source [file join [file dirname [info script]] load.tcl]
read_layout $::env(VIEWS_DEF)

set raw $work/abstract_raw.lef
write_abstract_lef $raw

# OBSTRUCTIONS
# write_abstract_lef obstructs only the shapes that each layer holds, and -bloat_occupied_layers closes
# every layer that holds one, M8, M9 and the implant layers too. Signal routing of the top stays off
# the block, so M1 to M7 get one obstruction over the whole block instead. Above them the grid's own
# shapes stay as written, beside the supply pins, and the implant layers are left out.
set blocked $::env(VIEWS_OBS_LAYERS)
set top_level [[[ord::get_db_tech] findLayer [lindex $blocked end]] getRoutingLevel]
set file [open $raw]
set lines [split [read $file] \n]
close $file

set kept {}
set in_obs 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} { continue }
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1; continue }
  if {!$in_obs} continue
  if {[regexp {^\s*END\s*$} $line]} { set in_obs 0; continue }
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set type [$tech_layer getType]
  if {$type eq "ROUTING" && [$tech_layer getRoutingLevel] > $top_level} {
    dict lappend kept $layer $line
  } elseif {$type eq "CUT" && [[$tech_layer getLowerLayer] getRoutingLevel] >= $top_level} {
    dict lappend kept $layer $line
  }
}

set file [open $out/$design.lef w]
set in_obs 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
    puts $file "  OBS"
    foreach name $blocked {
      puts $file "    LAYER $name ;"
      puts $file "      RECT  0 0 $width $height ;"
    }
    dict for {name shapes} $kept {
      puts $file "    LAYER $name ;"
      puts $file [join $shapes \n]
    }
    continue
  }
  if {$in_obs && ![regexp {^\s*END\s*$} $line]} continue
  set in_obs 0
  puts $file $line
}
close $file
puts "views-abstract: $out/$design.lef, $width x $height um, M1 to [lindex $blocked end] closed, [dict size $kept] layers above as drawn"
