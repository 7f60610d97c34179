# Timing at both corners, clock latencies, design rules and area of a stage after the tree.
# REPORT_STAGE names the database; REPORT_PARASITICS is placement, global_routing or extraction.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
set_propagated_clock [all_clocks]

switch $::env(REPORT_PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing {
    source $::env(FASTROUTE_TCL)
    global_route -congestion_report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_congestion.rpt
    estimate_parasitics -global_routing
  }
  extraction {
    # Timing sees the extracted wires only once they are read back.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
    read_spef $::env(RESULTS_DIR)/$::env(REPORT_STAGE).spef
  }
}

# AREA
report_design_area

# SETUP AND HOLD
# Worst slack by path group at each corner; the totals are over both corners.
foreach corner {slow fast} {
  puts "corner $corner setup"
  report_checks -path_delay max -corner $corner -format slack_only
  puts "corner $corner hold"
  report_checks -path_delay min -corner $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay max -corner slow -fields {slew cap fanout}
report_checks -path_delay min -corner fast -fields {slew cap fanout}

# CLOCKS
report_clock_latency
report_clock_skew

# BANK CLOCKS
# Each bank against the mean clock arrival of the registers that drive its inputs.
foreach bank [get_cells -filter "ref_name == fakeram_256x64" *] {
  set inputs [get_pins -of_objects $bank -filter "direction == input && name != clk"]
  set total 0.0
  set count 0
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $pin is_clock]} { continue }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set own [get_property [get_pins -of_objects $bank -filter "name == clk"] arrival_max_rise]
  puts [format "bank %s clock %.1f ps, its %d registers %.1f ps, lead %.1f ps" [get_full_name $bank] $own $count \
    [expr {$total / $count}] [expr {$total / $count - $own}]]
}

# DESIGN RULES
report_check_types -max_slew -max_capacitance -max_fanout -violators
