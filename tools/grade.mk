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
LAYOUT_PINS_FIXED      := 1
LAYOUT_SETTINGS_place  := LAYOUT_PINS_FIXED=1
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

# The grade's placed netlist against its patched RTL, as release 1.0's placed
# netlist against its own, with the release's job and the stages of the
# grade's synthesis as hints
.PHONY: grade-equivalence

grade-equivalence: $(GRADE_SYNTH_NETLIST)
	test -e $(GRADE_LAYOUT_DIR)/placed.v
	$(MAKE) --no-print-directory eqcheck-synth -o $(GRADE_SYNTH_NETLIST) \
	  SYNTH_DIR=$(GRADE_SYNTH_DIR) SYNTH_NETLIST=$(GRADE_SYNTH_NETLIST) \
	  SYNTH_RTL="$$(ls $(GRADE_RTL)/*.sv | sort | tr "\n" " ")" \
	  EQCHECK_NETLIST=$(GRADE_LAYOUT_DIR)/placed.v EQCHECK_DIR=$(realpath build)/$(GRADE_NAME)/eqcheck

# Constraints and taps of the grade on its synthesized netlist
grade-early: $(GRADE_SYNTH_NETLIST)
	signoff run $(GRADE_CONFIG) --early $(GRADE_SYNTH_NETLIST) --out build/signoff/$(GRADE_NAME)_early

# ------------------------------------------------------------------------------
# Spare clusters on the routed layout
# ------------------------------------------------------------------------------

# Release 1.2's plan (specification, section 13) on the grade's repaired
# layout: the same pitch and leaf margins. A cluster's second flop takes the
# leaf of another clock whose flops lie within 20 um rather than 10 um, so
# that the clusters over the APB logic carry pclk flops (section 15.8). The
# grade's denser placement moved one spare flop 5.8 um in legalization, so
# a spare may move 6 um; the spare finder then holds every cluster to the
# 25 um reach on the final layout.
GRADE_SPARES_DIR      = $(abspath $(GRADE_DIR)/spares)
GRADE_SPARES_RESULTS  = $(GRADE_SPARES_DIR)/orfs/results/asap7/pandanus_rpi/spares
GRADE_SPARES_REPORTS  = $(GRADE_SPARES_DIR)/orfs/reports/asap7/pandanus_rpi/spares
GRADE_SPARES_START    = $(GRADE_LAYOUT_DIR)/orfs/results/asap7/pandanus_rpi/eco/6_final.odb
GRADE_SPARE_MIX_UM   := 20
GRADE_SPARE_MOVE_UM  := 6

GRADE_SPARES_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config_1200.mk) \
  WORK_HOME=$(GRADE_SPARES_DIR)/orfs \
  FLOW_VARIANT=spares \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(SPARES_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(GRADE_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  CLK_CORE_PERIOD=$(GRADE_PERIOD) PIN_DEF=$(abspath $(GRADE_PIN_DEF)) \
  $(LAYOUT_SETTINGS_floorplan) \
  $(LAYOUT_SETTINGS_cts) \
  $(addprefix -o ,$(abspath $(LAYOUT_INPUTS) flow/config_1200.mk flow/pins_fixed.tcl flow/place_stitch.tcl))

GRADE_SPARES_RUN = $(GRADE_SPARES_FLOW) run RUN_LOG_NAME_STEM

GRADE_FINAL_FILES = $(addprefix $(GRADE_SPARES_DIR)/,final.def final.v final.spef final.clocks final.rpt final.gds \
  summary.txt spare_clusters.txt)

.PHONY: grade-spares grade-layout

grade-spares: $(GRADE_FINAL_FILES)

grade-layout: grade-eco
	$(MAKE) --no-print-directory grade-spares

$(GRADE_SPARES_RESULTS)/6_1_fill.odb: $(GRADE_SPARES_START) flow/spares.tcl tools/grade.mk
	rm -f $@
	mkdir -p $(GRADE_SPARES_RESULTS)
	cp $(GRADE_SPARES_START) $(GRADE_SPARES_RESULTS)/start.odb
	cp $(basename $(GRADE_SPARES_START)).sdc $(GRADE_SPARES_RESULTS)/start.sdc
	$(GRADE_SPARES_RUN)=spares RUN_SCRIPT=$(abspath flow/spares.tcl) STAGE_ODB=start.odb \
	  SPARE_PITCH_UM=$(SPARE_PITCH_UM) SPARE_LEAF_HOLD_PS=$(SPARE_LEAF_HOLD_PS) SPARE_LEAF_SETUP_PS=$(SPARE_LEAF_SETUP_PS) \
	  SPARE_MIX_UM=$(GRADE_SPARE_MIX_UM) SPARE_MOVE_UM=$(GRADE_SPARE_MOVE_UM) \
	  SPARES_ODB=$(GRADE_SPARES_RESULTS)/6_1_fill.odb SPARES_SDC=$(GRADE_SPARES_RESULTS)/6_1_fill.sdc \
	  || { rm -f $@; exit 1; }

$(GRADE_SPARES_RESULTS)/6_final.odb: $(GRADE_SPARES_RESULTS)/6_1_fill.odb
	cp $(GRADE_SPARES_RESULTS)/6_1_fill.sdc $(GRADE_SPARES_RESULTS)/6_final.sdc
	$(GRADE_SPARES_FLOW) do-6_report do-gds || { rm -f $@; exit 1; }

$(GRADE_SPARES_DIR)/final.def: $(GRADE_SPARES_RESULTS)/6_final.odb
	$(GRADE_SPARES_RUN)=write_final RUN_SCRIPT=$(abspath flow/write_stage.tcl) \
	  STAGE_ODB=6_final.odb STAGE_DEF=$@ STAGE_VERILOG=$(GRADE_SPARES_DIR)/final.v

$(GRADE_SPARES_DIR)/final.v: $(GRADE_SPARES_DIR)/final.def

$(GRADE_SPARES_DIR)/final.rpt: $(GRADE_SPARES_RESULTS)/6_final.odb flow/report_stage.tcl flow/clock_report.tcl
	$(GRADE_SPARES_RUN)=report_final RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	  STAGE_ODB=6_final.odb STAGE_REPORT=$@ STAGE_PARASITICS=extraction

$(GRADE_SPARES_DIR)/final.spef $(GRADE_SPARES_DIR)/final.clocks: $(GRADE_SPARES_DIR)/final.rpt

$(GRADE_SPARES_DIR)/final.gds: $(GRADE_SPARES_RESULTS)/6_final.odb
	cp $(GRADE_SPARES_RESULTS)/6_final.gds $@

$(addprefix $(GRADE_SPARES_DIR)/,summary.txt spare_clusters.txt): $(GRADE_SPARES_RESULTS)/6_1_fill.odb
	cp $(GRADE_SPARES_REPORTS)/$(@F) $@

# ------------------------------------------------------------------------------
# Reach table of the grade (specification, section 15.8)
# ------------------------------------------------------------------------------

# The reach table of release 1.2's plan at the grade's period, and the
# clk_core setup slack spread of the grade's final layout
.PHONY: grade-tables

GRADE_TABLES_DIR = $(GRADE_DIR)/tables

grade-tables: $(GRADE_SPARES_RESULTS)/6_final.odb $(GRADE_SPARES_DIR)/final.spef
	rm -rf $(GRADE_TABLES_DIR)
	mkdir -p $(GRADE_TABLES_DIR)
	CLK_CORE_PERIOD=$(GRADE_PERIOD) SPARE_REACH_DIR=$(GRADE_TABLES_DIR)/reach sta -no_init -exit flow/spare_reach.tcl \
	  > $(GRADE_TABLES_DIR)/reach.log 2>&1 || { tail -n 20 $(GRADE_TABLES_DIR)/reach.log; exit 1; }
	CLK_CORE_PERIOD=$(GRADE_PERIOD) SPARE_ODB=$(GRADE_SPARES_RESULTS)/6_final.odb SPARE_SPEF=$(GRADE_SPARES_DIR)/final.spef \
	  SPARE_REPORT=$(GRADE_TABLES_DIR)/slack.txt \
	  $(LAYOUT_EXE) -exit -no_init flow/spare_slack.tcl > $(GRADE_TABLES_DIR)/slack.log 2>&1 \
	  || { tail -n 20 $(GRADE_TABLES_DIR)/slack.log; exit 1; }
	{ echo "# Written by make grade-tables from flow/spare_reach.tcl and flow/spare_slack.tcl at commit $$(git rev-parse --short HEAD)."; \
	  echo "# Spare reach at the grade's period: a register path of x1 gates at fanout two, with a spare between its NAND2 and NOR2, d um of signal wire out to it and d um back."; \
	  echo; sed -n '/^Baseline path slack/,$$p' $(GRADE_TABLES_DIR)/reach.log; echo; \
	  echo "# clk_core setup slack of the grade's final layout with its spares (6_final.odb, final.spef, pandanus_rpi.func.sdc at $(GRADE_PERIOD) ps), worst path per endpoint."; \
	  echo; cat $(GRADE_TABLES_DIR)/slack.txt; } > runs/grade_spare_reach.txt
	grep -q "^ reach " runs/grade_spare_reach.txt
	grep -q "^clk_core setup endpoints" runs/grade_spare_reach.txt
