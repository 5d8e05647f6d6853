# Engine SRAM placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set channel $::env(ESCAPE_CHANNEL)

# Keep one M4 pitch below the core's top edge
# place_macro moves each SRAM onto the M4 tracks of its pins, which may lift it by up to a pitch.
set top [expr {$core_top - 0.048}]

proc macros_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Place sample and a priori banks along the north edge from the west
# MY turns their pins to the east, into a channel before the next bank.
set banks [macros_of $block fakeram_256x128]
if {[llength $banks] != 3} {
  error "expected 3 fakeram_256x128 instances, found [llength $banks]"
}
set x $core_left
foreach inst $banks {
  set y [expr {$top - [height_of $inst]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
  set x [expr {$x + [width_of $inst] + $channel}]
}

# Stack the metric banks on the east edge from the north
# R0 leaves their pins on the west side, facing the LLR unit. A gap of one keep-out between them gives the
# router room at their facing pins, where abutted banks left a spacing fault on M4.
set gap $::env(MACRO_ROWS_HALO_Y)
set metric_banks [macros_of $block fakeram7_64x256]
if {[llength $metric_banks] != 2} {
  error "expected 2 fakeram7_64x256 instances, found [llength $metric_banks]"
}
set y $top
foreach inst $metric_banks {
  set y [expr {$y - [height_of $inst]}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_right - [width_of $inst]}] $y] -orientation R0
  set y [expr {$y - $gap}]
}

foreach inst [concat $banks $metric_banks] {
  $inst setPlacementStatus FIRM
  puts "[$inst getName] [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
}
