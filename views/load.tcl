set design $::env(VIEWS_DESIGN)
set out $::env(VIEWS_OUT)
set work $out/work
set check_out [expr {[info exists ::env(VIEWS_CHECK_OUT)] ? $::env(VIEWS_CHECK_OUT) : $work}]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# The cell views of the flow's lists; the SRAM has a typical view only, which serves every corner.
# Output pins of some cells carry timing groups that OpenSTA warns of (1212), as the platform notes.
proc read_corner {corner args} {
  suppress_msg 1212
  set libs $::platform/lib/NLDM
  foreach lib [glob $libs/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_${corner}_nldm_2\[12\]*] {
    read_liberty {*}$args $lib
  }
  read_liberty {*}$args $libs/fakeram_256x64.lib
}

# LAYOUT
proc read_layout {def} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $::platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
  read_lef $::platform/lef/fakeram_256x64.lef
  read_def $def
}

# NETLIST
proc read_netlist {netlist} {
  read_verilog $netlist
  link_design $::design
}

proc views_fail {view message} {
  puts "views-$view: FAIL $message"
  exit 1
}
