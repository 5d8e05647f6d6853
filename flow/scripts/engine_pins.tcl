# Engine pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]

proc engine_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc south_stretch {width from to} {
  return [format "bottom:%.3f-%.3f" [expr {$from * $width}] [expr {$to * $width}]]
}

# Place boundary buses at the corners
# Segment neighbours meet at a channel mouth, so the forward input and backward output sit where the west
# neighbour's forward output and backward input arrive.
set_io_pin_constraint -group -order -pin_names [engine_ports {bnd_fwd_in* bnd_bwd_out*}] \
  -region [south_stretch $width 0.02 0.30]
set_io_pin_constraint -group -order -pin_names [engine_ports {bnd_fwd_out* bnd_bwd_in*}] \
  -region [south_stretch $width 0.70 0.98]

# Place streams, control and scan in the middle
set_io_pin_constraint -pin_names [engine_ports {smp_* apr_* ctl_* cfg_* sts_* scan_* rst_n}] \
  -region [south_stretch $width 0.33 0.48]
set_io_pin_constraint -pin_names [engine_ports {ext_*}] \
  -region [south_stretch $width 0.52 0.60]

# Place the clock at the middle of the south edge
place_pin -pin_name clk -layer M5 -location [list [expr {$width / 2.0}] 0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
