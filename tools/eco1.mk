# ==============================================================================
# eco1.mk : gatesyn and laypnr steps of the ECO 1 layout
# ==============================================================================

ECO1_SYNTH_SOURCES  := build/eco1/src
ECO1_SYNTH_DIR      ?= build/eco1/synth
ECO1_SYNTH_NETLIST  := $(ECO1_SYNTH_DIR)/pandanus_rpi.v
ECO1_LAYOUT_EDIT    ?= build/eco1/changes/edit.tcl

ECO1_LAYOUT_DIR      = $(abspath build/eco1/layout)
ECO1_RESULTS         = $(ECO1_LAYOUT_DIR)/orfs/results/asap7/pandanus_rpi/eco1
ECO1_REPORTS         = $(ECO1_LAYOUT_DIR)/orfs/reports/asap7/pandanus_rpi/eco1
ECO1_THREADS        := 8

# The start is the repaired layout of release 1.0, as make eco leaves it.
ECO1_START_ODB       = $(LAYOUT_ECO)/6_final.odb

.PHONY: eco1-synth eco1-layout

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The RTL list is read when the recipe runs, after the patched copy exists.
eco1-synth: $(ECO1_SYNTH_NETLIST)

# The patched copy keeps the dates of files that the patches leave alone, so
# the netlist follows the release RTL and the RTL patch, not the copy's stamp.
$(ECO1_SYNTH_NETLIST): tools/synth.tcl $(SYNTH_RTL) eco/rtl.patch $(SYNTH_FUNC_SDC) | $(ECO1_SYNTH_SOURCES)/.stamp
	rm -rf $(ECO1_SYNTH_DIR)/stages
	mkdir -p $(ECO1_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO1_SYNTH_DIR) $(SYNTH_FUNC_SDC) $$(ls $(ECO1_SYNTH_SOURCES)/rtl/*.sv | sort) \
	  > $(ECO1_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO1_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(ECO1_SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Flow harness
# ------------------------------------------------------------------------------

ECO1_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ECO1_LAYOUT_DIR)/orfs \
  FLOW_VARIANT=eco1 \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(ECO1_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO1_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  $(LAYOUT_SETTINGS_floorplan) \
  $(LAYOUT_SETTINGS_cts) \
  $(addprefix -o ,$(abspath $(LAYOUT_INPUTS)))

ECO1_RUN = $(ECO1_FLOW) run RUN_LOG_NAME_STEM

# ------------------------------------------------------------------------------
# Start layout
# ------------------------------------------------------------------------------

# Without the release 1.0 layout, make eco builds it first.
$(ECO1_START_ODB):
	$(MAKE) --no-print-directory eco

# ------------------------------------------------------------------------------
# ECO layout
# ------------------------------------------------------------------------------

ECO1_FILES = $(addprefix $(ECO1_LAYOUT_DIR)/,final.def final.v final.spef final.clocks final.rpt final.gds \
  final.png scan_chains.txt summary.txt removed_cells.txt clock_sinks.txt)

eco1-layout: $(ECO1_FILES)

# The start database is copied in first, so that the run never writes beside
# the release 1.0 layout.
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_START_ODB) $(ECO1_LAYOUT_EDIT) $(wildcard flow/eco1*.tcl) $(LAYOUT_INPUTS_cts)
	rm -f $@
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_START_ODB) $(ECO1_RESULTS)/start.odb
	cp $(basename $(ECO1_START_ODB)).sdc $(ECO1_RESULTS)/start.sdc
	$(ECO1_RUN)=eco1 RUN_SCRIPT=$(abspath flow/eco1.tcl) STAGE_ODB=start.odb \
	  ECO_EDIT=$(abspath $(ECO1_LAYOUT_EDIT)) ECO_ODB=$(ECO1_RESULTS)/6_1_fill.odb ECO_SDC=$(ECO1_RESULTS)/6_1_fill.sdc \
	  ECO_START_CHAINS=$(abspath $(LAYOUT_DIR)/orfs/reports/asap7/pandanus_rpi/base/scan_chains.txt) \
	  || { rm -f $@; exit 1; }

# Final report, netlist, extraction and GDS merge of the flow
$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_FLOW) do-6_report do-gds || { rm -f $@; exit 1; }

$(ECO1_LAYOUT_DIR)/final.def: $(ECO1_RESULTS)/6_final.odb
	$(ECO1_RUN)=write_final RUN_SCRIPT=$(abspath flow/write_stage.tcl) \
	  STAGE_ODB=6_final.odb STAGE_DEF=$@ STAGE_VERILOG=$(ECO1_LAYOUT_DIR)/final.v

$(ECO1_LAYOUT_DIR)/final.v: $(ECO1_LAYOUT_DIR)/final.def

$(ECO1_LAYOUT_DIR)/final.rpt: $(ECO1_RESULTS)/6_final.odb flow/report_stage.tcl flow/clock_report.tcl
	$(ECO1_RUN)=report_final RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	  STAGE_ODB=6_final.odb STAGE_REPORT=$@ STAGE_PARASITICS=extraction

$(ECO1_LAYOUT_DIR)/final.spef $(ECO1_LAYOUT_DIR)/final.clocks: $(ECO1_LAYOUT_DIR)/final.rpt

$(ECO1_LAYOUT_DIR)/final.gds: $(ECO1_RESULTS)/6_final.odb
	cp $(ECO1_RESULTS)/6_final.gds $@

$(addprefix $(ECO1_LAYOUT_DIR)/,scan_chains.txt summary.txt removed_cells.txt clock_sinks.txt): $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_REPORTS)/$(@F) $@

$(ECO1_LAYOUT_DIR)/final.png: $(ECO1_LAYOUT_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -gui flow/picture.tcl

# ------------------------------------------------------------------------------
# Sign-off modes
# ------------------------------------------------------------------------------

.PHONY: eco1-mode-timing

eco1-mode-timing: $(ECO1_LAYOUT_DIR)/final.spef
	for mode in $(LAYOUT_MODES); do \
	  $(ECO1_RUN)=timing_$$mode RUN_SCRIPT=$(abspath flow/mode_timing.tcl) \
	    STAGE_ODB=6_final.odb MODE_SDC=$(abspath constraints/pandanus_rpi.$$mode.sdc) \
	    MODE_SPEF=$(ECO1_LAYOUT_DIR)/final.spef MODE_REPORT=$(ECO1_LAYOUT_DIR)/$$mode.timing || exit 1; \
	done

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The ECO's netlist against the patched RTL, with the release's job and the
# stages of the patched synthesis as hints
.PHONY: eco1-equivalence

eco1-equivalence: $(ECO1_LAYOUT_DIR)/final.v $(ECO1_SYNTH_NETLIST)
	$(MAKE) --no-print-directory eqcheck-synth -o $(ECO1_SYNTH_NETLIST) \
	  SYNTH_DIR=$(ECO1_SYNTH_DIR) SYNTH_NETLIST=$(ECO1_SYNTH_NETLIST) \
	  SYNTH_RTL="$$(ls $(ECO1_SYNTH_SOURCES)/rtl/*.sv | sort | tr "\n" " ")" \
	  EQCHECK_NETLIST=$(ECO1_LAYOUT_DIR)/final.v EQCHECK_DIR=$(realpath build)/eco1/eqcheck
