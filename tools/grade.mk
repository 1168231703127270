# ==============================================================================
# grade.mk : gatesyn and laypnr steps of the 1,200 MHz grade
# ==============================================================================

GRADE_SYNTH_DIR     := $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/pandanus_rpi.v
GRADE_LAYOUT_DIR     = $(abspath $(GRADE_DIR)/layout)

# The pins come from release 1.3's final DEF as make rebuilds it.
GRADE_PIN_DEF       := build/eco2/layout/final.def

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-route grade-gds grade-eco grade-early

# ------------------------------------------------------------------------------
# Synthesis at the grade's period
# ------------------------------------------------------------------------------

grade-synth: $(GRADE_SYNTH_NETLIST)

$(GRADE_SYNTH_NETLIST): tools/synth.tcl $(GRADE_SRC)/.stamp $(SYNTH_FUNC_SDC) grade/grade.mk
	rm -rf $(GRADE_SYNTH_DIR)/stages
	mkdir -p $(GRADE_SYNTH_DIR)
	CLK_CORE_PERIOD=$(GRADE_PERIOD) gatesyn tools/synth.tcl $(GRADE_SYNTH_DIR) $(SYNTH_FUNC_SDC) \
	  $$(ls $(GRADE_RTL)/*.sv | sort) > $(GRADE_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(GRADE_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(GRADE_SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The layout stages of tools/layout.mk run again in a make of their own with
# the grade's folder, netlist and settings, given on its command line since
# they name targets. The period goes to every flow step in CLK_CORE_PERIOD
# and into the floorplan's stamp.
ifeq ($(LAYOUT_GRADE),1200)
empty                  :=
LAYOUT_GRADE_INPUTS    := flow/config.mk flow/pins_fixed.tcl flow/place_stitch.tcl $(GRADE_PIN_DEF)
LAYOUT_GRADE_SETTINGS  := $(empty) CLK_CORE_PERIOD=$(GRADE_PERIOD) PIN_DEF=$(abspath $(GRADE_PIN_DEF))
endif

GRADE_LAYOUT = $(MAKE) --no-print-directory LAYOUT_GRADE=1200 LAYOUT_DIR=$(GRADE_LAYOUT_DIR) \
  LAYOUT_NETLIST=$(GRADE_SYNTH_NETLIST) LAYOUT_CONFIG=flow/config_1200.mk

grade-floorplan: $(GRADE_SYNTH_NETLIST) $(GRADE_PIN_DEF)
	$(GRADE_LAYOUT) floorplan

grade-place: $(GRADE_SYNTH_NETLIST) $(GRADE_PIN_DEF)
	$(GRADE_LAYOUT) place

grade-cts: grade-place
	$(GRADE_LAYOUT) cts

grade-route: grade-cts
	$(GRADE_LAYOUT) route

grade-gds: grade-route
	$(GRADE_LAYOUT) gds

grade-eco: grade-gds
	$(GRADE_LAYOUT) eco

# Constraints and taps of the grade on its synthesized netlist
grade-early: $(GRADE_SYNTH_NETLIST)
	signoff run $(GRADE_CONFIG) --early $(GRADE_SYNTH_NETLIST) --out build/signoff/grade_early
