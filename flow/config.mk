# ==============================================================================
# config.mk : layout settings of the replay injector
# ==============================================================================

FLOW_DIR                              := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR                           := $(abspath $(FLOW_DIR)/..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME                    =  pandanus_rpi
export DESIGN_NICKNAME                =  pandanus_rpi
export PLATFORM                       =  asap7

export SYNTH_NETLIST_FILES            ?= $(PROJECT_DIR)/build/synth/pandanus_rpi.v
export VERILOG_FILES                  =  $(SYNTH_NETLIST_FILES)
export SDC_FILE                       ?= $(PROJECT_DIR)/constraints/pandanus_rpi.func.sdc

MACRO_NAMES                           =  fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS                =  $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS                =  $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY                =  fake.*

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT                   =  LVT SLVT
export CORNER                         =  WC
export CORNERS                        =  slow fast
export SLOW_LIB_FILES                 =  $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES                 =  $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline fixed at the RTL freeze: 2:1 core at 53% starting utilization,
# 2.16 um margin.
export CORE_AREA                      =  2.16 2.16 304.56 153.36
export DIE_AREA                       =  0 0 306.72 155.52
export POST_FLOORPLAN_TCL             =  $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS                 =  $(FLOW_DIR)/pins.tcl

export MACRO_PLACE_HALO               =  2 2
export MACRO_ROWS_HALO_X              =  2
export MACRO_ROWS_HALO_Y              =  2
export MACRO_PLACEMENT_TCL            =  $(FLOW_DIR)/macros.tcl

export PDN_TCL                        =  $(FLOW_DIR)/grid.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY                  =  0.62
export GPL_TIMING_DRIVEN              =  1
export GPL_ROUTABILITY_DRIVEN         =  1
export POST_GLOBAL_PLACE_SKIP_IO_TCL  =  $(FLOW_DIR)/scan_stitch.tcl
export IO_PLACER_H                    =  M4
export IO_PLACER_V                    =  M5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL                    =  $(FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL                   =  $(FLOW_DIR)/clock_finish.tcl
export SKIP_CTS_REPAIR_TIMING         =  1
# From the tree on, the flow times function and shift together.
export DESIGN_SDC_FILE                =  $(PROJECT_DIR)/constraints/pandanus_rpi.flow.sdc

# Scheduled early clock of the macros, in ps ahead of the register mean.
# At the fast corner the offset comes out at about two thirds of the slow
# one. The tree builder is asked for a few ps more than the slow offset,
# which centres the offsets of the extracted layout on it.
export MACRO_CLOCK_OFFSET_SLOW        =  50
export MACRO_CLOCK_OFFSET_FAST        =  33
export MACRO_CLOCK_REQUEST            =  53

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

export HOLD_SLACK_MARGIN              =  5

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER              =  M2
export MAX_ROUTING_LAYER              =  M7

# ------------------------------------------------------------------------------
# Final
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL           =  $(FLOW_DIR)/final_prepare.tcl

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

export SKIP_REPORT_METRICS            =  1
