# Sourced twice: while nothing is placed it swaps every flop to its scan twin; after the first
# global placement it stitches the chains by location.

# Follows a net back through buffers, inverters and clock gates to its source port.
proc source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc swap_scan_flops {block} {
  set db [ord::get_db]
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} { continue }
    if {[string match ICG* $master_name]} { continue }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
      error "Flop [$inst getName] of $master_name has no scan twin"
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    incr count
  }
  puts "Scan: $count flops swapped to scan flops"
}

# Splits flops into chains of equal length, each over one strip of the core, running north
# on the strip's west half and back south on its east half.
proc order_chains {flops chains} {
  set by_x [lsort -integer -index 1 $flops]
  set total [llength $by_x]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $by_x $first $last]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    lappend result [concat $up $down]
  }
  return $result
}

proc stitch_scan_chains {block} {
  # Scan enable: the net that already reaches the clock gates, behind the port buffer if there is one.
  set enable_net [[$block findBTerm scan_en] getNet]
  set loads [lsearch -all -inline -not [lmap iterm [$enable_net getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : ""}
  }] ""]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set enable_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }

  # FLOPS BY CLOCK
  set flops [dict create]
  set first_stages {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock ni {clk ctrl_clk}} { error "Flop [$inst getName] is clocked from '$clock'" }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $inst $x $y]
    if {[source_port [[$inst findITerm D] getNet]] in {rst_n ctrl_rst_n l2_rst_n}} {
      lappend first_stages $inst
    }
  }

  # Chains are shared between the clocks by flop count, at least one each.
  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
  }]]
  set total_chains [llength $inputs]
  set core_flops [llength [dict get $flops clk]]
  set control_flops [llength [dict get $flops ctrl_clk]]
  set control_chains [expr {max(1, round($total_chains * double($control_flops) / ($core_flops + $control_flops)))}]
  set shares [list clk [expr {$total_chains - $control_chains}] ctrl_clk $control_chains]

  set chain 0
  foreach {clock count} $shares {
    foreach order [order_chains [dict get $flops $clock] $count] {
      set members [lmap item $order { lindex $item 0 }]
      # A chain never ends on the first stage of a reset synchronizer.
      for {set turn 0} {[lindex $members end] in $first_stages && $turn < [llength $members]} {incr turn} {
        set members [concat [lindex $members end] [lrange $members 0 end-1]]
      }
      stitch_one $block $chain $members $enable_net
      puts "Scan: chain $chain on $clock, [llength $members] flops"
      incr chain
    }
  }
}

proc stitch_one {block chain members enable_net} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $enable_net
    set net [[$inst findITerm QN] getNet]
  }

  # The source ties the scan output low: its tie cell goes, and the last flop drives the port.
  set tied [$output getNet]
  $output disconnect
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
  }
  $output connect $net
}

set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} { incr placed }
}
if {$placed == 0} {
  swap_scan_flops $block
} else {
  stitch_scan_chains $block
}
