# ==============================================================================
# place_stitch.tcl : skip-IO placement, then the scan chains
# ==============================================================================

# Timed placement and setup repair give slack beyond the target back as area,
# because the fixed outline binds the grade's area (specification, section
# 15.6). The setting is kept in the database for the later stages.
set_opt_config -spend_slack 1

# The pins are fixed from the floorplan on, so the flow skips its placement
# without pins. The chains are ordered by location, so that placement runs
# here, with the flow's settings, before they are stitched.
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] scan_stitch.tcl]
