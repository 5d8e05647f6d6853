# Port buffers at their pins

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}]
}

# Move a buffer to the core's edge beside its pin
# Global placement pulls each port buffer towards its logic, up to 85 um from the pin, so that it drives the long
# wire to the port with the port's load at the far end. At the pin, the buffer drives the port alone, and the
# wire from the logic is an inner net that the design repair below buffers like any other.
proc place_at_pin {inst bterm core} {
  set master [$inst getMaster]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [expr {abs($old_x - $x) + abs($old_y - $y)}]
}

# Find each port's buffer
# An output port's buffer drives it, and an input port's first buffer is its only load. Clock ports are left to
# the tree builder.
set moved 0
set longest 0
set unbuffered {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] == "OUTPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1 || ![is_buffer [lindex $buffers 0]]} {
    lappend unbuffered [$bterm getName]
    continue
  }
  set distance [place_at_pin [lindex $buffers 0] $bterm $core]
  set longest [expr {max($longest, $distance)}]
  incr moved
}
puts [format "Port buffers: %d placed at their pins, the farthest moved %.1f um" $moved [expr {double($longest) / $dbu}]]
if {[llength $unbuffered]} {
  puts "Port buffers: no single buffer on [llength $unbuffered] ports: [lrange $unbuffered 0 9]"
}
