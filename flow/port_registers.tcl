# Sourced after the first global placement, ahead of the scan stitch. The depth buses of the rasterizer and
# the shader core (768 bits) leave the least time inside the block (572 and 522 ps less setup), and the placer
# drew their registers up to 240 um towards the issue logic, so each of these registers is moved to the core
# edge beside its pin. The path from there to the queue, the late slots and the issue register has a whole
# cycle. The control inputs of these ports feed the one-cycle ordering check from their registers, so they
# stay where the placer put them. The first stage of each reset synchronizer goes to its pin on the north
# edge too, since its bound leaves the pin's budget less than 430 ps of wire.

set block [ord::get_db_block]
set core [$block getCoreArea]
set inset 1.0

# A buffer or inverter of any kind: one signal input, one output.
proc single_input {inst} {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
  }
  return [expr {$inputs == 1 && ![[$inst getMaster] isSequential]}]
}

proc signal_net {inst io_type} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $io_type} { return [$iterm getNet] }
  }
  return "NULL"
}

# Follows a port net forward through buffers and inverters to the flops that it feeds, and returns
# those cells and flops.
proc port_input_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
      lappend cells $inst
    } elseif {[single_input $inst]} {
      set further [port_input_cells [signal_net $inst OUTPUT]]
      if {[llength $further]} { lappend cells $inst {*}$further }
    }
  }
  return $cells
}

# Follows a port net back through buffers and inverters to the flop that drives it, and returns those
# cells and the flop.
proc port_output_cells {net} {
  set cells {}
  for {set step 0} {$step < 32} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      puts "Port register search finds no driver of [$net getName]"
      return {}
    }
    lappend cells $driver
    if {[[$driver getMaster] isSequential]} { return $cells }
    if {![single_input $driver]} {
      puts "Port register search stops at [$driver getName] ([[$driver getMaster] getName])"
      return {}
    }
    set net [signal_net $driver INPUT]
  }
  puts "Port register search gives up after [llength $cells] cells"
  return {}
}

# MOVE
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match rast_quad_depth* $name]} {
    set side west
  } elseif {[string match shd_late_depth* $name]} {
    set side east
  } elseif {[string match *rst_n $name]} {
    set side north
  } else {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set cells [port_input_cells $net]
  } else {
    set cells [port_output_cells $net]
  }
  if {[llength $cells] == 0} {
    error "Port $name has no register at the boundary"
  }
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    set offset [expr {int($inset * [$block getDbUnitsPerMicron])}]
    if {$side eq "west"} {
      $cell setLocation [expr {[$core xMin] + $offset}] $pin_y
    } elseif {$side eq "east"} {
      $cell setLocation [expr {[$core xMax] - $offset - $width}] $pin_y
    } else {
      $cell setLocation $pin_x [expr {[$core yMax] - $offset - $height}]
    }
    if {[[$cell getMaster] isSequential]} { incr moved }
  }
}
puts "Port registers: $moved of the depth buses and reset synchronizers moved with their buffers to their pins"
