# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Sized from the static drop maps of the fourth placement's clock tree database (runs/power_grid.rst):
# a wider ring (14 um) and TopMetal2 straps of 20 um changed the worst drop by under 2 mV, while
# TopMetal1 straps at half the first pitch (37.8 um) halved it, because most of the drop was along the
# Metal1 rails between two stacks. The stacks keep seven via columns, so the Metal2 to Metal5 tracks
# that they take are as many as with the first grid's 14-column stacks at 75.6 um.
# The kit's rule TM2.bR wants 5 um between TopMetal2 lines beside one wider than 5 um over a run of
# more than 50 um. The ring's TopMetal2 lines (its south and north sides) therefore stand 5 um apart and
# start 2.5 um outside the core, so that the outer line stays 5 um from the pads; the TopMetal1 lines
# (west and east sides) keep 3 um and 4.5 um, where the Metal1 rails end on them through via stacks
# that take Metal2 to Metal5 beside the pad wires. Offsets are west, south, east, north.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {3.0 5.0} \
  -core_offsets {4.5 2.5 4.5 2.5} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 37.8 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 75.6 -offset 13.6 -extend_to_core_ring

# The rails reach TopMetal1 through stacked vias, so the spine keeps Metal5 for the read buses.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 7
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Metal5 straps cross the macros' upright Metal4 supply pins and rise to the TopMetal1 mesh.
define_pdn_grid -name sram -voltage_domains CORE -macro -grid_over_boundary \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
