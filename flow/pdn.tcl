# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform, which stops the grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# M1 and M2 rails, M5 and M6 straps, and a mesh on M8 and M9 that carries power alone. M7 gets
# no straps and stays free for the pass-through bus. The M8 straps are 10.8 um apart for each net,
# so that no bank M4 pin lies more than about 5 um of M5 from a feed.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The vias through M7 need a wider cut pitch than the defaults, or V6 and V8 break spacing. Each
# M5 to M8 stack of the core keeps to CORE_STACK_ROWS rows of cuts, two in A0, so that its landing
# on M6 takes about three of the nine M6 tracks of a global routing cell. With four rows it took five, and the cells of the
# lane band that hold a landing ended global routing a track over their capacity. At more than
# eight rows the M6 landing is over M6's 0.64 um width limit and the last V7 cut loses its M7
# enclosure.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(CORE_STACK_ROWS)
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The banks' supply pins run east-west on M4. A bank draws about 10 mA, so its M5 straps rise
# straight to every M8 strap that crosses them, besides joining the M6 straps, in stacks of
# BANK_STACK_ROWS rows of cuts (4 in A0). They stay 0.12 um
# wide: at 0.216 um the M4-M5 via's landing is 96 nm tall, an even multiple of 24 nm, which
# breaks M4.W.3.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.078 -max_rows $::env(BANK_STACK_ROWS)
