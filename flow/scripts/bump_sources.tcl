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

# Place each rail's bumps every pitch and stagger the two rails by half a pitch both ways
# Each pad is contacted on every strap of its rail that runs under it, along the pad's whole width.
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set file [open $::env(BUMP_SOURCES) w]

# Centre the array on the die, so that no edge is left further from its bumps than the other
set half [expr {$pitch / 2.0}]
set start_x [expr {($width - $half * floor(($width - $pad) / $half)) / 2.0}]
set start_y [expr {($height - $half * floor(($height - $pad) / $half)) / 2.0}]
foreach name {VDD VSS} shift [list 0 $half] {
  set offset_x [expr {$start_x + $shift}]
  set offset_y [expr {$start_y + $shift}]
  set straps [straps_of [$block findNet $name]]
  set points {}
  set pads 0
  for {set bump_x $offset_x} {$bump_x + $pad / 2.0 <= $width} {set bump_x [expr {$bump_x + $pitch}]} {
    for {set bump_y $offset_y} {$bump_y + $pad / 2.0 <= $height} {set bump_y [expr {$bump_y + $pitch}]} {
      set contacted 0
      foreach strap $straps {
        lassign $strap x bottom top
        if {abs($x - $bump_x) > $pad / 2.0 || $bump_y - $pad / 2.0 < $bottom || $bump_y + $pad / 2.0 > $top} {
          continue
        }
        for {set contact 0} {$contact < $contacts} {incr contact} {
          set along [expr {$bump_y - $pad / 2.0 + $contact * $pad / ($contacts - 1.0)}]
          lappend points [format {["M9", %.3f, %.3f]} $x $along]
        }
        set contacted 1
      }
      incr pads $contacted
    }
  }
  if {!$pads} {
    error "no $name strap runs under any bump"
  }
  puts $file "sources.$name = \[\n  [join $points ",\n  "],\n\]"
  puts "Bumps: $name, $pads pads on [expr {[llength $points] / $contacts}] strap crossings"
}
close $file
