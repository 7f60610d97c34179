# Sourced after the tree is built: the SDC again with propagated clocks, the control clock balanced
# to the core clock, the banks hung on the register tree ahead of their registers, then repair.
set block [ord::get_db_block]
set ::tap_buffer BUFx12f_ASAP7_75t_L
set ::pin_buffer BUFx6f_ASAP7_75t_L
set ::trim_buffers {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set ::skew_count 0

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "is_clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64"} { continue }
    set total [expr {$total + [arrival $pin]}]
    incr count
  }
  return [expr {$total / $count}]
}

proc location_of {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Clock buffers for taps and delays; each new cell is kept from later repair.
proc add_delay {cell args} {
  set inst [insert_buffer -buffer_cell $cell {*}$args \
    -buffer_name clock_skew_$::skew_count -net_name clock_skew_net_$::skew_count]
  incr ::skew_count
  set_dont_touch $inst
  estimate_parasitics -placement
  return $inst
}

proc move_tap {tap net location} {
  $tap setDoNotTouch 0
  [$tap findITerm A] disconnect
  [$tap findITerm A] connect $net
  $tap setLocation [ord::microns_to_dbu [lindex $location 0]] [ord::microns_to_dbu [lindex $location 1]]
  $tap setDoNotTouch 1
  estimate_parasitics -placement
}

# CLOCK GATE DRIVE
# A gated branch starts at its gate, and an x1 gate gives the first buffer behind it the slowest
# clock edge of the tree. Every gate that drives a tree buffer is raised to x2. This makes the gated
# registers earlier, so where the setting asks for it, it runs before the banks are aimed at their
# registers.
proc raise_gate_drive {} {
  set gate_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} { continue }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_R]
        incr gate_count
        break
      }
    }
  }
  estimate_parasitics -placement
  puts [format "Clock tree: %d clock gates raised to x2, mean register latency clk %.1f ps, ctrl_clk %.1f ps" \
    $gate_count [mean_latency clk] [mean_latency ctrl_clk]]
}
if {$::env(GATE_DRIVE_BEFORE_BANKS)} { raise_gate_drive }

# CONTROL CLOCK
# Paths between the two clocks are timed as ordinary paths, so their register latencies must agree
# within 20 ps. The later tree stays and the earlier one is delayed at its root.
set core_latency [mean_latency clk]
set control_latency [mean_latency ctrl_clk]
puts [format "Clock tree: mean register latency clk %.1f ps, ctrl_clk %.1f ps" $core_latency $control_latency]
for {set step 0} {$step < 24 && abs($core_latency - $control_latency) > 10.0} {incr step} {
  set early [expr {$core_latency < $control_latency ? "clk" : "ctrl_clk"}]
  add_delay $::pin_buffer -net [get_nets -of_objects [get_ports $early]]
  set core_latency [mean_latency clk]
  set control_latency [mean_latency ctrl_clk]
  puts [format "Clock tree: %s delayed at its root, clk %.1f ps, ctrl_clk %.1f ps" $early $core_latency $control_latency]
}
if {abs($core_latency - $control_latency) > 20.0} {
  error [format "ctrl_clk is %.1f ps from clk" [expr {$control_latency - $core_latency}]]
}

# CORE CLOCK TREE NETS
# Nets of the ungated tree below the port, with the driver's arrival, kept where the clock is not
# inverted.
set tree_nets {}
set queue [list [list [[$block findBTerm clk] getNet] 0]]
while {[llength $queue]} {
  set queue [lassign $queue item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} { continue }
    set output [[$iterm getInst] findITerm Y]
    set next [$output getNet]
    if {$next eq "NULL"} { continue }
    set odd [expr {$inverted ^ [string match INV* $master]}]
    if {!$odd} {
      lappend tree_nets [list $next [arrival [get_pins [[$iterm getInst] getName]/Y]]]
    }
    lappend queue [list $next $odd]
  }
}
puts "Clock tree: [llength $tree_nets] nets of the clk tree can take a bank"

# BANKS AHEAD OF THEIR REGISTERS
# Each bank is clocked ahead of the registers that drive its inputs, by the lead of the flow's
# settings (50 ps in A0), so that its 50 ps hold is met by skew and not by delay cells; the read
# path gains the same time. A bank clock pin
# loads 25 fF, so each bank gets a buffer at its pin, fed by a tap buffer beside the driver of an
# upper tree net within 120 um. The net is picked so that the bank lands near its aim with the wire
# at 0.3 ps/um; skew buffers before the pin make up the rest. A tap is kept only at or up to 10 ps
# ahead of the aim, because repair and routing later take 5 to 15 ps off the lead.
set lead $::env(BANK_CLOCK_LEAD)
set tolerance 10.0
set tap_delay 50.0
foreach {name original} $::bank_clock_nets {
  set bank [$block findInst $name]
  set clock_pin [$bank findITerm clk]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && name != clk"]
  set drivers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_clock]} { lappend drivers $pin }
  }
  if {[llength $drivers] == 0} { error "Bank $name has no registers on its inputs" }
  set total 0.0
  foreach pin $drivers { set total [expr {$total + [arrival $pin]}] }
  set aim [expr {$total / [llength $drivers] - $lead}]

  set pin_box [$clock_pin getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set candidates {}
  foreach item $tree_nets {
    lassign $item net driver_arrival
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { continue }
    lassign [location_of $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > 120.0} { continue }
    set expected [expr {$driver_arrival + $tap_delay + 0.3 * $distance}]
    lappend candidates [list $net [list $x $y] $expected [expr {abs($expected - $aim) + ($expected > $aim ? 20.0 : 0.0)}]]
  }
  if {[llength $candidates] == 0} { error "Bank $name has no clock tree net within 120 um" }

  # The first tap shows how far the estimate is off; the tap then moves to the net that the
  # corrected estimate favours, up to seven times, and the best place is kept.
  set correction 0.0
  set tried {}
  set best ""
  set tap ""
  for {set turn 0} {$turn < 8} {incr turn} {
    set choice ""
    set cost 1e9
    foreach candidate $candidates {
      lassign $candidate net location expected
      if {$net in $tried} { continue }
      set miss [expr {$expected + $correction - $aim}]
      set weighted [expr {abs($miss) + ($miss > 0 ? 20.0 : 0.0)}]
      if {$weighted < $cost} {
        set cost $weighted
        set choice $candidate
      }
    }
    if {$choice eq ""} { break }
    lassign $choice net location expected
    lappend tried $net
    if {$tap eq ""} {
      $clock_pin connect $net
      set tap [add_delay $::tap_buffer -load_pins [get_pins $name/clk] -location $location]
      add_delay $::pin_buffer -load_pins [get_pins $name/clk] -location [list $pin_x $pin_y]
    } else {
      move_tap $tap $net $location
    }
    set bank_arrival [arrival [get_pins $name/clk]]
    set correction [expr {$bank_arrival - $expected}]
    set miss [expr {$bank_arrival - $aim}]
    if {$best eq "" || abs($miss) + ($miss > 0 ? 20.0 : 0.0) < [lindex $best 0]} {
      set best [list [expr {abs($miss) + ($miss > 0 ? 20.0 : 0.0)}] $net $location]
    }
    if {$miss <= 0.0 && $miss >= -$tolerance} { break }
  }
  lassign $best - net location
  if {[[$tap findITerm A] getNet] ne $net} { move_tap $tap $net $location }
  set bank_arrival [arrival [get_pins $name/clk]]
  for {set step 0} {$step < 4 && $bank_arrival < $aim - $tolerance} {incr step} {
    add_delay $::pin_buffer -load_pins [get_pins $name/clk] -location [list $pin_x $pin_y]
    set bank_arrival [arrival [get_pins $name/clk]]
  }

  # The pin buffer steps in sizes of a few picoseconds where the setting asks for it, and the size
  # nearest the aim, early rather than late, is kept.
  if {$::env(BANK_PIN_TRIM)} {
    set pin_driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/clk]] -filter "direction == output"]]
    set pin_driver [$block findInst [get_full_name $pin_driver]]
    $pin_driver setDoNotTouch 0
    set best ""
    foreach master $::trim_buffers {
      $pin_driver swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set miss [expr {[arrival [get_pins $name/clk]] - $aim}]
      set weighted [expr {abs($miss) + ($miss > 0 ? 20.0 : 0.0)}]
      if {$best eq "" || $weighted < [lindex $best 0]} { set best [list $weighted $master] }
    }
    $pin_driver swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    $pin_driver setDoNotTouch 1
    estimate_parasitics -placement
    set bank_arrival [arrival [get_pins $name/clk]]
  }
  puts [format "Clock tree: %s tapped from %s, %d registers at %.1f ps, bank at %.1f ps" \
    $name [$net getName] [llength $drivers] [expr {$aim + $lead}] $bank_arrival]
}
puts [format "Clock tree: mean register latency clk %.1f ps, ctrl_clk %.1f ps after the banks" \
  [mean_latency clk] [mean_latency ctrl_clk]]

if {!$::env(GATE_DRIVE_BEFORE_BANKS)} { raise_gate_drive }

# SCAN ORDER BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so most hops joined flops of two
# leaves whose common clock path ends high in the tree. Hold at such a hop pays the derate on both
# branches below that point, and most hold buffers of the design sat on these hops. Each chain now
# visits the flops of one leaf net in a row, leaves in the order in which the chain first reached
# them, and keeps its flops, its length and its last flop.

# Follows a scan input back through buffers and inverter pairs to its flop or port.
proc scan_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && !$inverted} { return $bterm }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && !$inverted} { return $inst }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set inverted [expr {$inverted ^ [string match INV* $master]}]
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Removes buffers and inverters that no longer drive anything, back along their inputs.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { return }
      set driver $iterm
    }
    if {$driver eq ""} { return }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set next_flop [dict create]
set chain_heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} { continue }
  set source [scan_source $net]
  if {$source eq ""} { error "Scan input of [$inst getName] has no flop or port behind it" }
  if {[string match *dbBTerm* $source]} {
    lappend chain_heads $inst
  } else {
    dict set next_flop [$source getName] $inst
  }
}

set hops_before 0
set hops_after 0
foreach head $chain_heads {
  set chain [list $head]
  while {[dict exists $next_flop [[lindex $chain end] getName]]} {
    lappend chain [dict get $next_flop [[lindex $chain end] getName]]
  }
  set leaves [dict create]
  set previous ""
  foreach inst [lrange $chain 0 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf $inst
    if {$leaf ne $previous} { incr hops_before }
    set previous $leaf
  }
  set order [concat {*}[dict values $leaves] [lindex $chain end]]
  incr hops_after [dict size $leaves]

  set net [[$head findITerm SI] getNet]
  set old_nets {}
  foreach inst $chain {
    lappend old_nets [[$inst findITerm SI] getNet]
    [$inst findITerm SI] disconnect
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  foreach old $old_nets { remove_unloaded $old }
}
puts "Scan: [llength $chain_heads] chains ordered by clock leaf, $hops_before leaf changes before, $hops_after after"
estimate_parasitics -placement

# REPAIR
# Both corners, with the hold margin and the data transition margin of the flow's settings.
repair_design_helper

# PORT NETS
# Every port meets its buffer or inverter alone. Timing repair rebuilds cones of logic and once hung
# an OR2 on the net between tex_in_valid and its inverter, so each such net is kept as it is from
# here on.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} { continue }
  if {![regexp {^(BUF|INV|CKINV)} [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]} { continue }
  $net setDoNotTouch 1
  incr kept
}
puts "Ports: $kept port nets kept to their buffers and inverters"

repair_timing_helper

# SCAN ENABLE TREE
# Functional mode holds scan_en at 0, so repair leaves its net alone, yet it switches in shift and
# its transition is held to the limit in every mode. Its buffer tree is repaired with the case
# analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement
