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

# Keep the register port, resets and scan at the south centre
set_io_pin_constraint -pin_names [top_ports {reg_* rst_n scan_*}] \
  -region [format "bottom:%.3f-%.3f" [expr {$width / 2 - 40}] [expr {$width / 2 + 40}]]

# Place the clock at the mouth of the middle channel
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2.0}] 0] -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
