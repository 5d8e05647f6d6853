# Don't-use list before the floorplan's repair

# The floorplan step repairs setup before any later stage sets the list, and took 6,141 fractional-drive cells
# (INVxp33 and NOR2xp67 among them) into the engine, of which about 4,200 stayed to the end.
set_dont_use $::env(DONT_USE_CELLS)
