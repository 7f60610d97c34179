# After the first global placement: port registers to their pins, then the scan chains by location.
set flow_dir [file dirname [info script]]
source [file join $flow_dir port_registers.tcl]
source [file join $flow_dir scan.tcl]
