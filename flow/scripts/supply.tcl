# SUPPLY PINS
# Cells added since the grid, by repair, scan stitching and tie fanout, join the supply nets.
global_connect
