# Sourced before the floorplan is initialized: sets DIE_AREA and CORE_AREA from the synthesized area.
set block [ord::get_db_block]
set db [ord::get_db]

# CELL AREA
# Flops are counted at the area of their scan twin, which replaces them right after this step.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# 52% starting utilization of the core over macros and cells. The die, which chip integration
# receives, is 1.6:1 with its long sides north and south, and the core is the die less its margins,
# so the die height h solves (1.6 h - 2 margin) (h - 2 margin) = core area.
set utilization 0.52
set aspect $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set site_width 0.054
set row_height 0.270
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set b [expr {2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set core_width [expr {$site_width * round(($aspect * $die_height - 2.0 * $margin) / $site_width)}]
set core_height [expr {$row_height * round(($die_height - 2.0 * $margin) / $row_height)}]

# FIXED DIE
# A level that drops into another level's slot keeps that die, whatever its netlist needs. The
# core is the die less its margins, and must fall on whole sites and rows.
if {[info exists ::env(FLOORPLAN_DIE)]} {
  lassign $::env(FLOORPLAN_DIE) die_width die_height
  set core_width [expr {$site_width * round(($die_width - 2.0 * $margin) / $site_width)}]
  set core_height [expr {$row_height * round(($die_height - 2.0 * $margin) / $row_height)}]
  if {abs($core_width + 2.0 * $margin - $die_width) > 1e-6 || abs($core_height + 2.0 * $margin - $die_height) > 1e-6} {
    error "Die $die_width x $die_height um less margins of $margin um is not a whole number of sites and rows"
  }
}

set ::env(DIE_AREA) [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2 (flops as scan flops), macros %.1f um2, core %.2f x %.2f um at %.1f%%, die %.2f x %.2f um (%.3f:1)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}] \
  [expr {($core_width + 2 * $margin) / ($core_height + 2 * $margin)}]]
