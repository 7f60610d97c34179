# Loads what a gate judges: the DEF that GATE_DEF names, or else the stage database GATE_STAGE.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[env_var_exists_and_non_empty GATE_DEF]} {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
  read_def $::env(GATE_DEF)
} else {
  read_db $::env(RESULTS_DIR)/$::env(GATE_STAGE).odb
}

proc gate_result {gate faults} {
  if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "$gate: $fault" }
    puts "$gate: FAIL, [llength $faults] faults"
    exit 1
  }
  puts "$gate: pass"
}
