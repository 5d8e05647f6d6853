# Wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock nets on M5
# The kit's clock figure (51 ohm/um) is far above the M5 that the tree will use (19 ohm/um).
set_wire_rc -clock -layer M5
