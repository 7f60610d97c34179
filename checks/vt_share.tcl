set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] { read_lef $lef }
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

# CELLS BY FLAVOUR
# The flavour is the suffix of the master name (_L, _R, _SL). Fill, decap and taps are physical
# cells and are counted apart, outside the share.
set flavours {}
set physical {fill 0 decap 0 tap 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set name [$master getName]
  switch [$master getType] {
    CORE_WELLTAP { dict incr physical tap }
    CORE_SPACER { dict incr physical [expr {[string match DECAP* $name] ? "decap" : "fill"}] }
    default {
      regexp {_ASAP7_75t_([A-Z]+)$} $name - flavour
      dict incr flavours $flavour
    }
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0} {
  puts "vt-share: FAIL no standard cells in $::env(CHECK_DEF)"
  exit 1
}

dict for {flavour count} $flavours {
  puts [format "  %-5s %7d cells  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
dict for {kind count} $physical {
  puts [format "  %-5s %7d cells  (apart)" $kind $count]
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= 25.0 ? "PASS" : "FAIL"}]
puts [format "vt-share: %s SLVT %d of %d standard cells, %.1f%% (limit 25%%)" $verdict $slvt $cells $share]
exit [expr {$verdict eq "FAIL"}]
