# CLOCK WIRES
# The platform prices clock wires at about 51 ohm/um; the tree is routed on the upper layers, so it
# is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# BANK CLOCK PINS
# The tree builder would put the 16 banks on a macro tree of their own, far from the registers that
# drive them. They leave the clock net while the tree is built and post_cts.tcl hangs each one on
# the register tree.
set ::bank_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set pin [$inst findITerm clk]
  dict set ::bank_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "Clock tree: [dict size $::bank_clock_nets] bank clock pins held back"
