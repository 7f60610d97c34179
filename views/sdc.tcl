source [file join [file dirname [info script]] load.tcl]
set mode $::env(VIEWS_MODE)

# Every corner is loaded, so that each port budget counts from the register nearest the mean clock
# arrival at all three, and the written SDC serves each of them.
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) { read_corner $corner -corner $corner }
read_netlist $out/$design.v
foreach corner $::env(VIEWS_CORNERS) { read_spef -corner $corner $out/${design}_$corner.spef }

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc -no_timestamp -digits 3 $out/${design}_$mode.sdc

# FIGURES
# Worst slacks at the first corner and untimed endpoints under the committed SDC, which the SDC check
# repeats on the written one.
set corner [lindex $::env(VIEWS_CORNERS) 0]
check_setup -verbose -unconstrained_endpoints > $work/sdc_${mode}_untimed.rpt
set file [open $work/sdc_$mode.txt w]
puts $file "$corner [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]"
close $file
puts "views-constraints: ${design}_$mode.sdc written from [file tail $::env(VIEWS_SDC)] with [join $::env(VIEWS_CORNERS) {, }] loaded"
