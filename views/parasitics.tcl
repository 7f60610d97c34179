source [file join [file dirname [info script]] load.tcl]
read_layout $::env(VIEWS_DEF)

# EXTRACTION
# The platform has one rule set, so the corners share one extraction and differ only in their cells.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# write_spef only warns when extraction found no wire.
foreach corner $::env(VIEWS_CORNERS) {
  write_spef $out/${design}_$corner.spef
  if {![file exists $out/${design}_$corner.spef]} { views_fail parasitics "no SPEF written for $corner" }
}
puts "views-parasitics: [join [lmap corner $::env(VIEWS_CORNERS) { string cat ${design}_$corner.spef }] {, }] from one extraction"

