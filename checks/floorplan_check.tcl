# Holds the placed design and the flow's settings to the floorplan and scan targets.
# CHECK_DEF is the placed layout, CHECK_FLOORPLAN_DEF the floorplan it started from.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(CHECK_DEF)

set failures 0
proc result {name ok text} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr failures }
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
proc um {value} { ord::dbu_to_microns $value }
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# FLOW SETTINGS
result routing_settings [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M7"}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# DIE
# A level that takes another level's slot keeps its die exactly.
if {[info exists ::env(FLOORPLAN_DIE)]} {
  lassign $::env(FLOORPLAN_DIE) die_width die_height
  result die [expr {abs([um [$die dx]] - $die_width) < 0.001 && abs([um [$die dy]] - $die_height) < 0.001}] \
    [format "%.3f x %.3f um (slot %.3f x %.3f um)" [um [$die dx]] [um [$die dy]] $die_width $die_height]
}

# STARTING UTILIZATION
# Cells of the floorplan (the synthesized netlist with scan flops) and macros over the core.
set in [open $::env(CHECK_FLOORPLAN_DEF)]
set text [read $in]
close $in
set start_area 0.0
foreach {- master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [lindex [regexp -inline {COMPONENTS.*END COMPONENTS} $text] 0]] {
  set cell [$db findMaster $master]
  if {$cell eq "NULL" || [string match TAPCELL* $master]} { continue }
  set start_area [expr {$start_area + [um [$cell getWidth]] * [um [$cell getHeight]]}]
}
set start [expr {100.0 * $start_area / $core_area}]
result utilization [expr {abs($start - 52.0) <= 1.0}] [format "%.1f%% at the floorplan (target 52%%), core %.1f x %.1f um" \
  $start [um [$core dx]] [um [$core dy]]]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "      placed utilization %.1f%%, cells and macros included" [expr {100.0 * $placed_area / $core_area}]]

# MACROS
# Bank b of buffer 0 in column b of the north row, of buffer 1 in the south row; even banks
# mirrored so that each pair's pins face its shared channel.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} { continue }
  set indexes [regexp -all -inline {\d+} [regsub -all {fakeram_256x64} [$inst getName] {}]]
  lassign [lrange $indexes end-1 end] buffer bank
  dict set banks $buffer,$bank $inst
}
result macro_count [expr {[dict size $banks] == 16}] "[dict size $banks] banks of 16 found"

set grid [$tech getManufacturingGrid]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macro_faults {}
dict for {key inst} $banks {
  lassign [split $key ,] buffer bank
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  set north [expr {[$box yMin] > $middle}]
  if {$north != ($buffer == 0)} { lappend macro_faults "$key in the wrong row" }
  set wanted [expr {$bank % 2 ? ($buffer == 0 ? "R0" : "MX") : ($buffer == 0 ? "MY" : "R180")}]
  if {$orientation ne $wanted} { lappend macro_faults "$key is $orientation, not $wanted" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend macro_faults "$key off the grid" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "$key not fixed" }
  if {$bank % 2 == 0 && [dict exists $banks $buffer,[expr {$bank + 1}]]} {
    set channel [um [expr {[[[dict get $banks $buffer,[expr {$bank + 1}]] getBBox] xMin] - [$box xMax]}]]
    if {$channel < 10.0 || $channel > 14.0} { lappend macro_faults "$key channel [format %.1f $channel] um" }
  }
  if {$bank > 0 && [dict exists $banks $buffer,[expr {$bank - 1}]]} {
    if {[[[dict get $banks $buffer,[expr {$bank - 1}]] getBBox] xMin] >= [$box xMin]} { lappend macro_faults "$key out of column order" }
  }
  if {$buffer == 0 && [dict exists $banks 1,$bank]} {
    if {[[[dict get $banks 1,$bank] getBBox] xMin] != [$box xMin]} { lappend macro_faults "bank $bank columns differ" }
  }
}
result macro_placement [expr {[llength $macro_faults] == 0}] [expr {[llength $macro_faults] ? [join [lrange $macro_faults 0 5] "; "] : "rows, columns, orientation, channels and grid"}]

# KEEP-OUTS
# Every bank has a halo of at least 2 um, and no cell lies inside one.
set halo_faults {}
set keep_outs {}
dict for {key inst} $banks {
  set halo [$inst getHalo]
  set margin [ord::microns_to_dbu 2.0]
  if {$halo eq "NULL" || [$halo xMin] < $margin || [$halo yMin] < $margin || [$halo xMax] < $margin || [$halo yMax] < $margin} {
    lappend halo_faults "$key has no 2 um halo"
    continue
  }
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  foreach area $keep_outs {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend halo_faults "[$inst getName] inside a halo"
    }
  }
}
result keep_outs [expr {[llength $halo_faults] == 0}] [expr {[llength $halo_faults] ? [join [lrange $halo_faults 0 5] "; "] : "16 halos of 2 um, none entered"}]

# PINS
set sides {rast_* west shd_* east l2_* north ctl_* north tex_in_* north clk north ctrl_clk north
           rst_n north ctrl_rst_n north tex_out_* south scan_* south}
set pin_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} { lappend pin_faults "$name unplaced"; continue }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set position($name) $x
  if {[$box yMax] >= [$die yMax]} { set side north } elseif {[$box yMin] <= [$die yMin]} { set side south } \
  elseif {[$box xMin] <= [$die xMin]} { set side west } elseif {[$box xMax] >= [$die xMax]} { set side east } else { set side inside }
  set wanted ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} { set wanted $edge; break }
  }
  if {$side ne $wanted} { lappend pin_faults "$name on $side, not $wanted" }
  set direction [expr {$side in {north south} ? "VERTICAL" : "HORIZONTAL"}]
  if {[$layer getDirection] ne $direction} { lappend pin_faults "$name on [$layer getName]" }
  if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} { lappend pin_faults "$name on [$layer getName]" }
}
foreach name [array names position tex_in_*] {
  set twin [string map {tex_in_ tex_out_} $name]
  if {![info exists position($twin)] || $position($twin) != $position($name)} { lappend pin_faults "$twin not under $name" }
}
# A level that keeps its west and east pins in the lane band has each of them between the keep-outs
# of the south row's banks and those of the north row's, on M4 or M6.
if {[info exists ::env(SIDE_PINS_IN_LANE_BAND)] && $::env(SIDE_PINS_IN_LANE_BAND)} {
  set band_low [$core yMin]
  set band_high [$core yMax]
  dict for {key inst} $banks {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set keep [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
    if {[string match 1,* $key]} {
      set band_low [expr {max($band_low, [$box yMax] + $keep)}]
    } else {
      set band_high [expr {min($band_high, [$box yMin] - $keep)}]
    }
  }
  set in_band 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match rast_* $name] && ![string match shd_* $name]} { continue }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} { continue }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box yMin] < $band_low || [$box yMax] > $band_high} {
      lappend pin_faults [format "%s at y %.2f um, outside the lane band" $name [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    } elseif {[[$box getTechLayer] getName] ni {M4 M6}} {
      lappend pin_faults "$name on [[$box getTechLayer] getName], not M4 or M6"
    } else {
      incr in_band
    }
  }
  puts [format "      %d west and east pins in the lane band, %.2f to %.2f um" $in_band [um $band_low] [um $band_high]]
}
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name {clk ctrl_clk} {
  if {[info exists position($name)] && abs($position($name) - $centre) > 0.1 * [$die dx]} { lappend pin_faults "$name far from the north centre" }
}
result pin_sides [expr {[llength $pin_faults] == 0}] [expr {[llength $pin_faults] ? [join [lrange $pin_faults 0 5] "; "] : "[array size position] ports on their edges and layers"}]

# SUPPLY LAYERS
# M8 and M9 carry the supply mesh and nothing else; M7 has no straps.
set supply_layers {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} { dict incr supply_layers [[$sbox getTechLayer] getName] }
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    set signal_wires 1
  }
}
set layer_faults {}
foreach layer {M8 M9} { if {![dict exists $supply_layers $layer]} { lappend layer_faults "no supply straps on $layer" } }
if {[dict exists $supply_layers M7]} { lappend layer_faults "supply straps on M7" }
if {[info exists signal_wires]} { lappend layer_faults "signal wiring present, which this check does not trace" }
result routing_layers [expr {[llength $layer_faults] == 0}] [expr {[llength $layer_faults] ? [join $layer_faults "; "] : "supply on [lsort [dict keys $supply_layers]], signals M2 to M7"}]

# SCAN CHAINS
proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] } }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { set net [[$inst findITerm CLK] getNet] } \
    elseif {[regexp {^(BUF|INV|HB)} $master]} { set net [[$inst findITerm A] getNet] } \
    else { return "" }
  }
  return ""
}
# Scan loads of a net, through buffers: SI pins and scan output ports.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found [$bterm getName] } }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { lappend found $inst }
      if {[string match BUF* $master]} { lappend nets [[$inst findITerm Y] getNet] }
    }
  }
  return $found
}

set flops {}
set first_stages {}
set scan_faults {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  lappend flops $inst
  if {[source_port [[$inst findITerm D] getNet]] in {rst_n ctrl_rst_n l2_rst_n}} { lappend first_stages $inst }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} { lappend scan_faults "[$inst getName] SE not on scan_en" }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
    lappend scan_faults "[$inst getName] is no scan flop"
  }
}
set chains 0
set on_chain 0
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] { expr {[string match scan_in* [$b getName]] ? [$b getName] : [continue]} }]] {
  regexp {\[(\d+)\]} $bterm -> index
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    if {$net eq "NULL"} { lappend scan_faults "chain $index broken"; break }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} { lappend scan_faults "chain $index forks or stops after $length flops"; break }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$index\]"} { break }
    if {[string match scan_out* $load]} { lappend scan_faults "chain $index ends on $load"; break }
    incr length
    set last $load
    dict set clocks [source_port [[$load findITerm CLK] getNet]] 1
    set net [[$load findITerm QN] getNet]
    if {$length > [llength $flops]} { lappend scan_faults "chain $index loops"; break }
  }
  incr chains
  incr on_chain $length
  if {[dict size $clocks] != 1} { lappend scan_faults "chain $index on clocks [dict keys $clocks]" }
  if {$last ne "" && $last in $first_stages} { lappend scan_faults "chain $index ends on a synchronizer's first stage" }
  dict lappend lengths [lindex [dict keys $clocks] 0] $length
}
if {$chains != 16} { lappend scan_faults "$chains chains, not 16" }
if {$on_chain != [llength $flops]} { lappend scan_faults "$on_chain of [llength $flops] flops on chains" }
set summary {}
if {[info exists lengths]} {
  dict for {clock list} $lengths {
    set longest [tcl::mathfunc::max {*}$list]
    set shortest [tcl::mathfunc::min {*}$list]
    if {$longest > 0 && ($longest - $shortest) > 0.1 * $longest} { lappend scan_faults "$clock chains from $shortest to $longest" }
    lappend summary "$clock: [llength $list] chains of $shortest to $longest"
  }
}
result scan_chains [expr {[llength $scan_faults] == 0}] [expr {[llength $scan_faults] ? [join [lrange $scan_faults 0 5] "; "] : [join $summary ", "]}]

if {$failures} {
  puts "Floorplan check: $failures failed"
  exit 1
}
puts "Floorplan check: all passed"
