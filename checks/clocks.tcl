set corner $::env(CHECK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AND LAYOUT
# One corner a session: with several corners loaded, clock latencies mix between them. The SRAM has
# a typical view only, which serves every corner.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef

# The views are read under the 2021 and 2022 names that the flow reads, so no cell is read twice.
# The platform's 2021 RVT fast view of the SIMPLE cells is a link to its 2025 file, so that file is
# the one read.
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_2\[12\]*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# PARASITICS
# Extracted parasitics where a SPEF is given, else an estimate from placement with clock wires
# priced as M5, as the flow estimates them.
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "clocks: $corner, parasitics from $::env(CHECK_SPEF)"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "clocks: $corner, parasitics estimated from placement"
}

set failures 0
proc result {ok name text} {
  global failures
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} { incr failures }
}

# Clock latency midway between the early and the late arrival, as sign-off takes it.
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# CLOCK NETWORK
# Nets from each clock port through every cell whose output carries the clock.
set clock_nets {}
set tree_cells 0
foreach port {clk ctrl_clk} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets [list [get_nets [$port_net getName]]]
  set cells 0
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach load [get_pins -of_objects [lindex $nets $i] -filter "direction == input"] {
      foreach output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
        if {![sta::is_clock $output]} { continue }
        incr cells
        set net [get_nets -of_objects $output]
        if {$net ne ""} { lappend nets $net }
      }
    }
  }
  if {$cells == 0} {
    result 0 tree "$port: no tree, its port drives the registers directly"
    puts "clocks: FAIL at $corner"
    exit 1
  }
  puts "$port: $cells cells and [llength $nets] nets in the tree"
  lappend clock_nets {*}$nets
}

# SKEW AND INSERTION DELAY
# Registers only: SRAMs are hung on the tree ahead of their registers and are judged below. The
# SRAM's Liberty does not mark it as a macro, so the banks are left out by their master.
foreach clock {clk ctrl_clk} {
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeram_256x64"} { lappend latencies [latency $pin] }
  }
  set insertion($clock) [mean $latencies]
  set earliest [tcl::mathfunc::min {*}$latencies]
  set latest [tcl::mathfunc::max {*}$latencies]
  puts [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
    $clock [llength $latencies] $earliest $latest $insertion($clock) [expr {$latest - $earliest}]]
}

# Worst launch and capture pair of each clock; a clock gate, whose clock pin sits ahead of its
# registers, may be that pair.
report_clock_skew -setup -digits 1
set offset [expr {$insertion(ctrl_clk) - $insertion(clk)}]
result [expr {abs($offset) <= 20.0}] balance [format "ctrl_clk mean insertion %+.1f ps from clk's (limit 20 ps)" $offset]

# SRAM CLOCK PINS
# Each bank is clocked ahead of the registers that drive its address and data. The specification
# derives the lead's range of each level at SS and FF and the largest spread between banks.
lassign [dict get $::env(CHECK_LEAD_RANGE) $corner] lead_min lead_max
set lead_spread 15.0
set leads {}
foreach bank [get_cells -filter "ref_name == fakeram_256x64" *] {
  set inputs [concat [get_pins -of_objects $bank -filter "name =~ addr_in*"] [get_pins -of_objects $bank -filter "name =~ wd_in*"]]
  set drivers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} { lappend drivers [latency $pin] }
  }
  set name [get_full_name $bank]
  if {![llength $drivers]} {
    result 0 bank_lead "$name: no register drives its address or data"
    continue
  }
  set lead [expr {[mean $drivers] - [latency [get_pins -of_objects $bank -filter "name == clk"]]}]
  lappend leads $lead
  result [expr {$lead >= $lead_min && $lead <= $lead_max}] bank_lead \
    [format "%s: %.1f ps ahead of its %d registers (%.0f to %.0f ps)" $name $lead [llength $drivers] $lead_min $lead_max]
}
if {[llength $leads]} {
  set spread [expr {[tcl::mathfunc::max {*}$leads] - [tcl::mathfunc::min {*}$leads]}]
  result [expr {[llength $leads] == 16 && $spread <= $lead_spread}] bank_spread \
    [format "%d banks, lead %.1f to %.1f ps, spread %.1f ps (limit %.0f ps)" [llength $leads] \
      [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $spread $lead_spread]
}

# CLOCK TRANSITION
# Every pin on a net of the tree, register and SRAM clock pins included.
set worst 0.0
set worst_pin ""
set slow 0
foreach net $clock_nets {
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew > 100.0} { incr slow }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
}
result [expr {$slow == 0}] clock_transition [format "%d pins over 100 ps, worst %.1f ps at %s" $slow $worst $worst_pin]

if {$failures} {
  puts "clocks: FAIL at $corner, $failures failed"
  exit 1
}
puts "clocks: PASS at $corner"
