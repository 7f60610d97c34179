# SCAN ENABLE TREE
# Both the placement and the global-route estimates read the long hops of scan_en's tree at about
# half their extracted transition. Once the wires are known, the tree is buffered again with every
# hop held to 30 um and the case analysis lifted, while every other net is kept as routed.
set block [ord::get_db_block]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing

set tree_nets [dict create]
set queue [list [[$block findBTerm scan_en] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  dict set tree_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { continue }
    set next [[[$iterm getInst] findITerm Y] getNet]
    if {$next ne "NULL" && ![dict exists $tree_nets [$next getName]]} { lappend queue $next }
  }
}
puts "Scan enable: [dict size $tree_nets] nets in the tree"

set held {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [dict exists $tree_nets [$net getName]]} { continue }
  $net setDoNotTouch 1
  lappend held $net
}

global_route -start_incremental
repair_design -max_wire_length 30 -slew_margin 60 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_enable.rpt

foreach net $held { $net setDoNotTouch 0 }
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
