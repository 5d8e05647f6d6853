# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the mesh and the straps down to the channel rows
# M7 runs over the engines too, where it shares the tracks with the signals that cross them. M8 and M9 carry
# only power, so their straps are packed at 6.4 um, the closest that pairs of 1.6 um allow. At 25 um the mesh
# alone dropped the engines by 7%.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.384 -pitch 5.4 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Feed the engines' M5 straps from M6 straps above them
# M6 stays off the channels, where its straps would stand in the way of the rails' vias up to M7.
define_pdn_grid -name engines -macro -cells {det_engine} -voltage_domains CORE -halo {1 1 1 1}
add_pdn_stripe -grid engines -layer M6 -width 0.288 -spacing 0.384 -pitch 10.8 -offset 2.0 -snap_to_grid
add_pdn_connect -grid engines -layers {M5 M6}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}
