# Setup timing at the slow corner, area, and on request a global-route estimate of overflow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 2_floorplan.sdc
estimate_parasitics -placement
report_design_area
# Setup is worst at the slow corner, so the worst slack over both corners is that of the slow one.
report_worst_slack -max
report_tns -max
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay max -corner slow

if {[info exists ::env(REPORT_ROUTE)] && $::env(REPORT_ROUTE)} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/place_congestion.rpt
}
