# ==============================================================================
# config_1200.mk : layout settings of the 1,200 MHz grade
# ==============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Pins stand where release 1.3 has them, read from its final DEF, so that
# both grades share one abstract. The pin placer does not run, and the
# skip-IO placement that orders the scan chains runs in the stitch hook.
export IO_CONSTRAINTS                 =
export FOOTPRINT_TCL                  =  $(FLOW_DIR)/pins_fixed.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL  =  $(FLOW_DIR)/place_stitch.tcl
