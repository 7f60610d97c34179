# Writes a stage's layout as DEF and its netlist, for pictures, checks and the equivalence check.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(EXPORT_STAGE)
load_design $stage.odb $::env(EXPORT_SDC).sdc
set results $::env(RESULTS_DIR)
write_def $results/$stage.def
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $results/$stage.v

# The equivalence check compares without the scan outputs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $results/${stage}_without_scan_outputs.v
