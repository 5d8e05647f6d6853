# Upper metal resistance

# Give M8 and M9 their resistance from the extraction rules
# The platform leaves them at zero, which stops the final drop analysis on the top's mesh.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1
