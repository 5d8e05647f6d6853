# Engine placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

set engines [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == "det_engine"} {
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
      error "engine instance [$inst getName] has no index"
    }
    dict set engines $index $inst
  }
}
if {[lsort -integer [dict keys $engines]] != {0 1 2 3 4 5 6 7}} {
  error "expected engines 0 to 7, found [lsort -integer [dict keys $engines]]"
}
set master [[dict get $engines 0] getMaster]
set engine_width [expr {[$master getWidth] / double($dbu)}]
set engine_height [expr {[$master getHeight] / double($dbu)}]

# Share the core's slack out to the channels and the spine
# The core snaps to whole sites and rows, so these come out a few nm under their 10 um.
set channel [expr {($core_width - 4 * $engine_width) / 3.0}]
set spine [expr {$core_height - 2 * $engine_height}]
if {$channel > $::env(TOP_CHANNEL) || $spine > $::env(TOP_SPINE)} {
  error [format "channels %.3f um and spine %.3f um exceed the plan" $channel $spine]
}

# Place engines 0 to 3 north and 7 to 4 south, west to east
# R180 turns the south row's pins to the spine, and puts engine 4 beside engine 3 at the east end.
set north_y [expr {$core_bottom + $engine_height + $spine}]
foreach {row y orientation} [list {0 1 2 3} $north_y R0 {7 6 5 4} $core_bottom R180] {
  set x $core_left
  foreach index $row {
    set inst [dict get $engines $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

    # Step back one track where snapping widened the channel or left the core
    set box [$inst getBBox]
    set west [expr {[$box xMin] / double($dbu)}]
    if {($index != [lindex $row 0] && $west - $x > 1e-6) || [$box xMax] > [$core xMax]} {
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list [expr {$west - 0.048}] $y] -orientation $orientation
      set box [$inst getBBox]
    }
    set x [expr {[$box xMax] / double($dbu) + $channel}]
  }
}

dict for {index inst} $engines {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "engine %d %s at %.3f %.3f %s" $index [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
