# Engine power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps
# The M5 straps are the engine's supply pins, which the top feeds from its M6 straps. At a 5.4 um pitch the
# cells at the row ends beside the metric SRAMs lay 5.4 um of rail from the nearest VSS via and dropped 0.57%;
# at 2.7 um every cell is within 2.7 um of a via of each rail, and the top has twice the crossings to feed.
define_pdn_grid -name engine -voltage_domains CORE -pins M5
add_pdn_stripe -grid engine -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.24 -pitch 2.7 -offset 1.2 -snap_to_grid
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}

# Tie the SRAMs in
# Their supply pins are M4 bars across the whole width, so the engine's M5 straps over them take vias at every crossing.
define_pdn_grid -name sram -macro -cells {fakeram.*} -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
