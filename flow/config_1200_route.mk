# ==============================================================================
# config_1200_route.mk : routing settings of the 1,200 MHz grade
# ==============================================================================

# The grade's first trial ended at 9,097 um2 of cells and 56.70% of the core
# with 23 ps of setup slack, and its spare clusters add 161 um2, which takes
# it to 57.05%, past the floorplan check's bound. After global routing, the
# cells of half the paths with positive slack are therefore sized down or
# moved to LVT where their slack allows, which gives the area back.
export RECOVER_POWER                  =  50
