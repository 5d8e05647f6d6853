# Bump contacts on the top's M9 straps

read_db $::env(BUMP_DATABASE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set contacts $::env(BUMP_CONTACTS)

# Find each net's M9 straps
proc straps_of {net} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M9"} {
        lappend found [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return [lsort -real -index 0 $found]
}

# Place each rail's bumps on every other strap and stagger the two rails by half a pitch
# Each pad is contacted along its strap over its whole width.
set file [open $::env(BUMP_SOURCES) w]
set rail 0
foreach name {VDD VSS} {
  set straps [straps_of [$block findNet $name]]
  if {[llength $straps] < 2} {
    error "$name has [llength $straps] M9 straps"
  }
  set strap_pitch [expr {[lindex $straps 1 0] - [lindex $straps 0 0]}]
  set step [expr {max(1, round($pitch / $strap_pitch))}]
  set points {}
  for {set index $rail} {$index < [llength $straps]} {incr index $step} {
    lassign [lindex $straps $index] x bottom top
    for {set y [expr {$pitch / 2.0 + $rail * $pitch / 2.0}]} {$y + $pad / 2.0 <= $top} {set y [expr {$y + $pitch}]} {
      if {$y - $pad / 2.0 < $bottom} {
        continue
      }
      for {set contact 0} {$contact < $contacts} {incr contact} {
        set along [expr {$y - $pad / 2.0 + $contact * $pad / ($contacts - 1.0)}]
        lappend points [format {["M9", %.3f, %.3f]} $x $along]
      }
    }
  }
  puts $file "sources.$name = \[\n  [join $points ",\n  "],\n\]"
  puts "Bumps: $name, [expr {[llength $points] / $contacts}] pads of $contacts contacts"
  set rail 1
}
close $file
