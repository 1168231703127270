# ==============================================================================
# eco2.mk : gatesyn, laypnr and eqcheck steps of the ECO 2 layout
# ==============================================================================

ECO2_SYNTH_SOURCES  := build/eco2/src
ECO2_SYNTH_DIR      ?= build/eco2/synth
ECO2_SYNTH_NETLIST  := $(ECO2_SYNTH_DIR)/pandanus_rpi.v

ECO2_LAYOUT_DIR     ?= $(abspath build/eco2/layout)
ECO2_RESULTS         = $(ECO2_LAYOUT_DIR)/orfs/results/asap7/pandanus_rpi/eco2
ECO2_REPORTS         = $(ECO2_LAYOUT_DIR)/orfs/reports/asap7/pandanus_rpi/eco2
ECO2_THREADS        := 8

.PHONY: eco2-synth eco2-early

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL, the equivalence reference
# ------------------------------------------------------------------------------

eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_NETLIST): tools/synth.tcl $(SYNTH_RTL) eco/rtl.patch eco/eco2/rtl.patch $(SYNTH_FUNC_SDC) | $(ECO2_SYNTH_SOURCES)/.stamp
	rm -rf $(ECO2_SYNTH_DIR)/stages
	mkdir -p $(ECO2_SYNTH_DIR)
	gatesyn tools/synth.tcl $(ECO2_SYNTH_DIR) $(SYNTH_FUNC_SDC) $$(ls $(ECO2_SYNTH_SOURCES)/rtl/*.sv | sort) \
	  > $(ECO2_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO2_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(ECO2_SYNTH_DIR)/synth.log

# The level is not placed in CI, so its constraints are held against the
# synthesized netlist of the patched RTL.
eco2-early: $(ECO2_SYNTH_NETLIST)
	signoff run signoff/pandanus_rpi_eco2.toml --early $(ECO2_SYNTH_NETLIST) --out build/signoff/eco2_early

# ------------------------------------------------------------------------------
# Flow harness
# ------------------------------------------------------------------------------

ECO2_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(ECO2_LAYOUT_DIR)/orfs \
  FLOW_VARIANT=eco2 \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(ECO2_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO2_SYNTH_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  $(LAYOUT_SETTINGS_floorplan) \
  $(LAYOUT_SETTINGS_cts) \
  $(addprefix -o ,$(abspath $(LAYOUT_INPUTS)))

ECO2_RUN = $(ECO2_FLOW) run RUN_LOG_NAME_STEM

# ------------------------------------------------------------------------------
# Spare mapping and the metal-only layout
# ------------------------------------------------------------------------------

# The start is release 1.2's final layout, as make spares-layout leaves it.
ECO2_START_ODB  = $(SPARES_RESULTS)/6_final.odb
ECO2_START_DEF  = $(SPARES_LAYOUT_DIR)/final.def
ECO2_CHANGES    = $(ECO2_LAYOUT_DIR)/changes
ECO2_MAPPING    = $(ECO2_CHANGES)/mapping.tcl

ECO2_FILES = $(addprefix $(ECO2_LAYOUT_DIR)/,final.def final.v final.spef final.clocks final.rpt final.gds \
  final.png summary.txt mapping.txt scan_chains.txt used_spares.txt eco2_paths.txt)

.PHONY: eco2-layout eco2-mode-timing eco2-equivalence

eco2-layout: $(ECO2_FILES)

$(ECO2_MAPPING): $(ECO2_START_DEF) $(ECO1_LAYOUT_DIR)/scan_chains.txt flow/eco2_map.py checks/spare_finder.py
	mkdir -p $(ECO2_CHANGES)
	python3 flow/eco2_map.py $(ECO2_START_DEF) $(ECO1_LAYOUT_DIR)/scan_chains.txt \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --tcl $@.part --table $(ECO2_CHANGES)/mapping.txt \
	  --chains-out $(ECO2_CHANGES)/scan_chains.txt --used $(ECO2_CHANGES)/used_spares.txt
	mv $@.part $@

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_START_ODB) $(ECO2_MAPPING) flow/eco2.tcl $(LAYOUT_INPUTS_cts) tools/eco2.mk
	rm -f $@
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_START_ODB) $(ECO2_RESULTS)/start.odb
	cp $(basename $(ECO2_START_ODB)).sdc $(ECO2_RESULTS)/start.sdc
	$(ECO2_RUN)=eco2 RUN_SCRIPT=$(abspath flow/eco2.tcl) STAGE_ODB=start.odb ECO_MAPPING=$(ECO2_MAPPING) \
	  ECO_ODB=$(ECO2_RESULTS)/6_1_fill.odb ECO_SDC=$(ECO2_RESULTS)/6_1_fill.sdc \
	  || { rm -f $@; exit 1; }

# Final report, netlist, extraction and GDS merge of the flow
$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_FLOW) do-6_report do-gds || { rm -f $@; exit 1; }

$(ECO2_LAYOUT_DIR)/final.def: $(ECO2_RESULTS)/6_final.odb
	$(ECO2_RUN)=write_final RUN_SCRIPT=$(abspath flow/write_stage.tcl) \
	  STAGE_ODB=6_final.odb STAGE_DEF=$@ STAGE_VERILOG=$(ECO2_LAYOUT_DIR)/final.v

$(ECO2_LAYOUT_DIR)/final.v: $(ECO2_LAYOUT_DIR)/final.def

$(ECO2_LAYOUT_DIR)/final.rpt: $(ECO2_RESULTS)/6_final.odb flow/report_stage.tcl flow/clock_report.tcl
	$(ECO2_RUN)=report_final RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	  STAGE_ODB=6_final.odb STAGE_REPORT=$@ STAGE_PARASITICS=extraction

$(ECO2_LAYOUT_DIR)/final.spef $(ECO2_LAYOUT_DIR)/final.clocks: $(ECO2_LAYOUT_DIR)/final.rpt

$(ECO2_LAYOUT_DIR)/final.gds: $(ECO2_RESULTS)/6_final.odb
	cp $(ECO2_RESULTS)/6_final.gds $@

$(addprefix $(ECO2_LAYOUT_DIR)/,summary.txt eco2_paths.txt): $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_REPORTS)/$(@F) $@

$(addprefix $(ECO2_LAYOUT_DIR)/,mapping.txt scan_chains.txt used_spares.txt): $(ECO2_MAPPING)
	cp $(ECO2_CHANGES)/$(@F) $@

$(ECO2_LAYOUT_DIR)/final.png: $(ECO2_LAYOUT_DIR)/final.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -gui flow/picture.tcl

# ------------------------------------------------------------------------------
# Sign-off modes
# ------------------------------------------------------------------------------

eco2-mode-timing: $(ECO2_LAYOUT_DIR)/final.spef
	for mode in $(LAYOUT_MODES); do \
	  $(ECO2_RUN)=timing_$$mode RUN_SCRIPT=$(abspath flow/mode_timing.tcl) \
	    STAGE_ODB=6_final.odb MODE_SDC=$(abspath constraints/pandanus_rpi.$$mode.sdc) \
	    MODE_SPEF=$(ECO2_LAYOUT_DIR)/final.spef MODE_REPORT=$(ECO2_LAYOUT_DIR)/$$mode.timing || exit 1; \
	done

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# Release 1.3's netlist against the ECO 2 patched RTL, with the stages of the
# patched synthesis as hints
eco2-equivalence: $(ECO2_LAYOUT_DIR)/final.v $(ECO2_SYNTH_NETLIST)
	$(MAKE) --no-print-directory eqcheck-synth -o $(ECO2_SYNTH_NETLIST) \
	  SYNTH_DIR=$(ECO2_SYNTH_DIR) SYNTH_NETLIST=$(ECO2_SYNTH_NETLIST) \
	  SYNTH_RTL="$$(ls $(ECO2_SYNTH_SOURCES)/rtl/*.sv | sort | tr "\n" " ")" \
	  EQCHECK_NETLIST=$(ECO2_LAYOUT_DIR)/final.v EQCHECK_DIR=$(realpath build)/eco2/eqcheck
