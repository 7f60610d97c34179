set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

# HOLD BUFFER AREA
# Timing repair names each buffer that it inserts for hold holdN; skew buffers of the clock tree
# and repair buffers for setup and slew have other names. Fill, decap and taps are left out of
# the standard-cell area.
set total 0.0
set hold 0.0
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} { continue }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set total [expr {$total + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold [expr {$hold + $area}]
    dict incr masters [$master getName]
  }
}
if {$total == 0.0} {
  puts "hold-buffers: FAIL no standard cells in $::env(CHECK_DEF)"
  exit 1
}

dict for {name count} $masters {
  puts [format "  %-24s %6d" $name $count]
}
set share [expr {100.0 * $hold / $total}]
set verdict [expr {$share <= 10.0 ? "PASS" : "FAIL"}]
puts [format "hold-buffers: %s %d hold buffers, %.1f of %.1f um2 of standard cells, %.1f%% (limit 10%%)" \
  $verdict [tcl::mathop::+ 0 {*}[dict values $masters]] $hold $total $share]
exit [expr {$verdict eq "FAIL"}]
