source flow/settings.tcl

set layout $::env(CENSUS_LAYOUT)
read_db $layout
set block [ord::get_db_block]

# CLASSES
# Each instance falls in the first class that takes it. Fill and decap cells
# are counted apart and are not placed cells of the design.
proc is_register {master} {
  regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $master
}

proc register_output_inverter {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  foreach pin [[$input getNet] getITerms] {
    if {[$pin isOutputSignal] && [is_register [[[$pin getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc classify {inst} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} $master]} {
    return fill
  }
  if {[regexp {^TAPCELL} $master]} {
    return taps
  }
  if {[$inst isBlock]} {
    return macros
  }
  if {[is_register $master]} {
    return registers
  }
  if {[regexp {^ICG} $master]} {
    return clock_gates
  }
  if {[regexp {^(clkbuf_|macro_clock_|clock_balance_)} $name]} {
    return clock_tree
  }
  if {[regexp {^HB[0-9]} $master] || [regexp {^hold[0-9]} $name]} {
    return hold_cells
  }
  if {[regexp {^(input[0-9]|output[0-9]|port_buffer_|route_port_buffer_|scan_in_buffer_)} $name]} {
    return port_buffers
  }
  if {[regexp {^INV} $master] && [register_output_inverter $inst]} {
    return register_inverters
  }
  return logic
}

set classes {logic registers register_inverters clock_gates hold_cells port_buffers clock_tree taps macros fill}
foreach class $classes {
  set count($class) 0
}
foreach inst [$block getInsts] {
  incr count([classify $inst])
}

# TABLE
set placed 0
foreach class $classes {
  if {$class ni {macros fill}} {
    incr placed $count($class)
  }
}
puts "cell census of $layout"
foreach class $classes {
  puts [format "%-20s %8d" $class $count($class)]
}
puts [format "%-20s %8d" placed_cells $placed]
