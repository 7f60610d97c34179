# Fails on an instance supply pin that is not on VDD or VSS, and on a supply net whose shapes
# do not all connect.
source [file join [file dirname [info script]] gate_load.tcl]

set block [ord::get_db_block]
set faults {}

# SUPPLY PINS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} { continue }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getName] ne $wanted} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $wanted"
    }
  }
}

# GRID
# With nothing placed yet the grid is judged as it stands at the floorplan.
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && [[$inst getMaster] getType] eq "CORE"} { incr placed }
}
set options [expr {$placed ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$options -error_file $::env(REPORTS_DIR)/gate_supply_$net.rpt} message]} {
    lappend faults "check_power_grid on $net: $message"
  }
}

gate_result gate_supply $faults
