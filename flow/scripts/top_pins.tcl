# Top pin placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set spine [expr {$height / 2.0}]

proc top_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Bring samples in at the west end of the spine
set_io_pin_constraint -group -order -pin_names [top_ports {smp_*}] \
  -region [format "left:%.3f-%.3f" [expr {$spine - 20}] [expr {$spine + 20}]]

# Take the LDPC links out at the east end
set_io_pin_constraint -group -order -pin_names [top_ports {apr_*}] \
  -region [format "right:%.3f-%.3f" [expr {$spine + 1}] [expr {$spine + 30}]]
set_io_pin_constraint -group -order -pin_names [top_ports {ext_*}] \
  -region [format "right:%.3f-%.3f" [expr {$spine - 30}] [expr {$spine - 1}]]

# Keep the register port, resets, scan enable and the register port's chain at the south centre
set_io_pin_constraint -pin_names [top_ports {reg_* rst_n scan_en scan_in\[8\] scan_out\[8\]}] \
  -region [format "bottom:%.3f-%.3f" [expr {$width / 2 - 40}] [expr {$width / 2 + 40}]]

# Put each engine's chain ends on the die edge beside that engine
# The engines are placed later, at the columns that the macro placement derives from the core. Their scan pins
# face the spine at 0.33 to 0.48 of the engine's width, mirrored in the south row, so a chain end above or below
# them crosses only the engine, on M6 or M7, where the south centre had cost up to 460 um of buffered wire.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set engine_master [[ord::get_db] findMaster det_engine]
set engine_width [expr {[$engine_master getWidth] / double($dbu)}]
set channel [expr {([$core dx] / double($dbu) - 4 * $engine_width) / 3.0}]
foreach {row edge from to} {{0 1 2 3} top 0.30 0.50 {7 6 5 4} bottom 0.50 0.70} {
  set column 0
  foreach index $row {
    set west [expr {$core_left + $column * ($engine_width + $channel)}]
    set_io_pin_constraint -pin_names [list "scan_in\[$index\]" "scan_out\[$index\]"] \
      -region [format "%s:%.3f-%.3f" $edge [expr {$west + $from * $engine_width}] [expr {$west + $to * $engine_width}]]
    incr column
  }
}

# Place the clock at the mouth of the middle channel
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2.0}] 0] -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
