# ==============================================================================
# spares.mk : laypnr and eqcheck steps of the spare-cell layout
# ==============================================================================

SPARES_LAYOUT_DIR  = $(abspath build/spares/layout)
SPARES_RESULTS     = $(SPARES_LAYOUT_DIR)/orfs/results/asap7/pandanus_rpi/spares
SPARES_REPORTS     = $(SPARES_LAYOUT_DIR)/orfs/reports/asap7/pandanus_rpi/spares
SPARES_THREADS    := 8

# Grid pitch of the clusters, the least hold and setup slack of a clock leaf
# that takes spare flops, and the distance within which a cluster's second
# flop takes another clock (specification, section 13)
SPARE_PITCH_UM      := 20
SPARE_LEAF_HOLD_PS  := 10
SPARE_LEAF_SETUP_PS := 20
SPARE_MIX_UM        := 10

# The start is release 1.1's final layout, as make eco1-layout leaves it.
SPARES_START_ODB   = $(ECO1_RESULTS)/6_final.odb

.PHONY: spares-layout spares-equivalence spares-mode-timing

# ------------------------------------------------------------------------------
# Flow harness
# ------------------------------------------------------------------------------

SPARES_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(SPARES_LAYOUT_DIR)/orfs \
  FLOW_VARIANT=spares \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(SPARES_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO1_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  $(LAYOUT_SETTINGS_floorplan) \
  $(LAYOUT_SETTINGS_cts) \
  $(addprefix -o ,$(abspath $(LAYOUT_INPUTS)))

SPARES_RUN = $(SPARES_FLOW) run RUN_LOG_NAME_STEM

# ------------------------------------------------------------------------------
# Spare layout
# ------------------------------------------------------------------------------

SPARES_FILES = $(addprefix $(SPARES_LAYOUT_DIR)/,final.def final.v final.spef final.clocks final.rpt final.gds \
  final.png summary.txt spare_clusters.txt)

spares-layout: $(SPARES_FILES)

$(SPARES_RESULTS)/6_1_fill.odb: $(SPARES_START_ODB) flow/spares.tcl $(LAYOUT_INPUTS_cts) tools/spares.mk
	rm -f $@
	mkdir -p $(SPARES_RESULTS)
	cp $(SPARES_START_ODB) $(SPARES_RESULTS)/start.odb
	cp $(basename $(SPARES_START_ODB)).sdc $(SPARES_RESULTS)/start.sdc
	$(SPARES_RUN)=spares RUN_SCRIPT=$(abspath flow/spares.tcl) STAGE_ODB=start.odb \
	  SPARE_PITCH_UM=$(SPARE_PITCH_UM) SPARE_LEAF_HOLD_PS=$(SPARE_LEAF_HOLD_PS) SPARE_LEAF_SETUP_PS=$(SPARE_LEAF_SETUP_PS) SPARE_MIX_UM=$(SPARE_MIX_UM) \
	  SPARES_ODB=$(SPARES_RESULTS)/6_1_fill.odb SPARES_SDC=$(SPARES_RESULTS)/6_1_fill.sdc \
	  || { rm -f $@; exit 1; }

# Final report, netlist, extraction and GDS merge of the flow
$(SPARES_RESULTS)/6_final.odb: $(SPARES_RESULTS)/6_1_fill.odb
	cp $(SPARES_RESULTS)/6_1_fill.sdc $(SPARES_RESULTS)/6_final.sdc
	$(SPARES_FLOW) do-6_report do-gds || { rm -f $@; exit 1; }

$(SPARES_LAYOUT_DIR)/final.def: $(SPARES_RESULTS)/6_final.odb
	$(SPARES_RUN)=write_final RUN_SCRIPT=$(abspath flow/write_stage.tcl) \
	  STAGE_ODB=6_final.odb STAGE_DEF=$@ STAGE_VERILOG=$(SPARES_LAYOUT_DIR)/final.v

$(SPARES_LAYOUT_DIR)/final.v: $(SPARES_LAYOUT_DIR)/final.def

$(SPARES_LAYOUT_DIR)/final.rpt: $(SPARES_RESULTS)/6_final.odb flow/report_stage.tcl flow/clock_report.tcl
	$(SPARES_RUN)=report_final RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	  STAGE_ODB=6_final.odb STAGE_REPORT=$@ STAGE_PARASITICS=extraction

$(SPARES_LAYOUT_DIR)/final.spef $(SPARES_LAYOUT_DIR)/final.clocks: $(SPARES_LAYOUT_DIR)/final.rpt

$(SPARES_LAYOUT_DIR)/final.gds: $(SPARES_RESULTS)/6_final.odb
	cp $(SPARES_RESULTS)/6_final.gds $@

$(addprefix $(SPARES_LAYOUT_DIR)/,summary.txt spare_clusters.txt): $(SPARES_RESULTS)/6_1_fill.odb
	cp $(SPARES_REPORTS)/$(@F) $@

$(SPARES_LAYOUT_DIR)/final.png: $(SPARES_LAYOUT_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -gui flow/picture.tcl

# ------------------------------------------------------------------------------
# Sign-off modes
# ------------------------------------------------------------------------------

spares-mode-timing: $(SPARES_LAYOUT_DIR)/final.spef
	for mode in $(LAYOUT_MODES); do \
	  $(SPARES_RUN)=timing_$$mode RUN_SCRIPT=$(abspath flow/mode_timing.tcl) \
	    STAGE_ODB=6_final.odb MODE_SDC=$(abspath constraints/pandanus_rpi.$$mode.sdc) \
	    MODE_SPEF=$(SPARES_LAYOUT_DIR)/final.spef MODE_REPORT=$(SPARES_LAYOUT_DIR)/$$mode.timing || exit 1; \
	done

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# Release 1.2's netlist against the patched RTL of release 1.1, with the
# stages of the patched synthesis as hints
spares-equivalence: $(SPARES_LAYOUT_DIR)/final.v $(ECO1_SYNTH_NETLIST)
	$(MAKE) --no-print-directory eqcheck-synth -o $(ECO1_SYNTH_NETLIST) \
	  SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST) \
	  SYNTH_RTL="$$(ls $(ECO1_SYNTH_SOURCES)/rtl/*.sv | sort | tr "\n" " ")" \
	  EQCHECK_NETLIST=$(SPARES_LAYOUT_DIR)/final.v EQCHECK_DIR=$(realpath build)/spares/eqcheck

# ------------------------------------------------------------------------------
# Reach and tie tables of the specification, section 13
# ------------------------------------------------------------------------------

.PHONY: spares-tables

SPARES_TABLES_DIR = build/spares/tables

spares-tables: $(ECO1_RESULTS)/6_final.odb $(ECO1_LAYOUT_DIR)/final.spef
	rm -rf $(SPARES_TABLES_DIR)
	mkdir -p $(SPARES_TABLES_DIR)
	SPARE_REACH_DIR=$(SPARES_TABLES_DIR)/reach sta -no_init -exit flow/spare_reach.tcl \
	  > $(SPARES_TABLES_DIR)/reach.log 2>&1 || { tail -n 20 $(SPARES_TABLES_DIR)/reach.log; exit 1; }
	SPARE_ODB=$(ECO1_RESULTS)/6_final.odb SPARE_SPEF=$(ECO1_LAYOUT_DIR)/final.spef \
	  SPARE_REPORT=$(SPARES_TABLES_DIR)/slack.txt \
	  $(LAYOUT_EXE) -exit -no_init flow/spare_slack.tcl > $(SPARES_TABLES_DIR)/slack.log 2>&1 \
	  || { tail -n 20 $(SPARES_TABLES_DIR)/slack.log; exit 1; }
	{ echo "# Written by make spares-tables from flow/spare_reach.tcl and flow/spare_slack.tcl at commit $$(git rev-parse --short HEAD)."; \
	  echo "# Spare reach: a register path of x1 gates at fanout two, with a spare between its NAND2 and NOR2, d um of signal wire out to it and d um back."; \
	  echo; sed -n '/^Baseline path slack/,$$p' $(SPARES_TABLES_DIR)/reach.log; echo; \
	  echo "# clk_core setup slack of the release 1.1 layout (6_final.odb, final.spef, pandanus_rpi.func.sdc), worst path per endpoint."; \
	  echo; cat $(SPARES_TABLES_DIR)/slack.txt; } > runs/spare_reach.txt
	grep -q "^ reach " runs/spare_reach.txt
	grep -q "^clk_core setup endpoints" runs/spare_reach.txt
	{ echo "# Written by make spares-tables from flow/spare_ties.py at commit $$(git rev-parse --short HEAD)."; \
	  echo; python3 flow/spare_ties.py; } > runs/spare_ties.txt
