# ==============================================================================
# layout.mk : laypnr place and route through the ORFS flow
# ==============================================================================

FLOW_HOME      ?= /opt/orfs/flow
LAYOUT_EXE     ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8

LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC     ?= constraints/pandanus_rpi.func.sdc
LAYOUT_CONFIG  ?= flow/config.mk
LAYOUT_DIR      = $(abspath build/layout)
LAYOUT_RESULTS  = $(LAYOUT_DIR)/orfs/results/asap7/pandanus_rpi/base
LAYOUT_ECO      = $(LAYOUT_DIR)/orfs/results/asap7/pandanus_rpi/eco

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 has no
# scan twin. The platform's *xp* bar is spelled out by first letter, so that
# the HB delay cells stay free for hold repair.
LAYOUT_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
  N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4*

# The tree builder spends skew on timing unless it is bounded. The latencies
# set on the macro clock pins are built as skew and then removed.
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 50 -latency_as_skew

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

LAYOUT_INPUTS_floorplan = $(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_CONFIG) \
  flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/grid.tcl $(LAYOUT_GRADE_INPUTS)
LAYOUT_INPUTS_place     = flow/scan_stitch.tcl
LAYOUT_INPUTS_cts       = constraints/pandanus_rpi.flow.sdc flow/clock_prepare.tcl \
  flow/clock_finish.tcl flow/clock_report.tcl flow/scan_clock_balance.tcl
LAYOUT_INPUTS_route     =
LAYOUT_INPUTS_gds       = flow/final_prepare.tcl

LAYOUT_SETTINGS_floorplan = DONT_USE_CELLS="$(LAYOUT_DONT_USE)"$(LAYOUT_GRADE_SETTINGS)
LAYOUT_SETTINGS_cts       = CTS_ARGS="$(LAYOUT_CTS_ARGS)"

LAYOUT_INPUTS = $(foreach stage,floorplan place cts route gds,$(LAYOUT_INPUTS_$(stage)))

# The flow compares dates of the hooks it knows. Every stage input is marked
# old for it, so that a touched file redoes nothing and only the stamps below
# restart a stage.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(LAYOUT_CONFIG)) \
  WORK_HOME=$(LAYOUT_DIR)/orfs \
  OPENROAD_EXE=$(LAYOUT_EXE) \
  NUM_CORES=$(LAYOUT_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
  SDC_FILE=$(abspath $(LAYOUT_SDC)) \
  $(LAYOUT_SETTINGS_floorplan) \
  $(LAYOUT_SETTINGS_cts) \
  -o $(LAYOUT_RESULTS)/1_2_yosys.v \
  -o $(LAYOUT_RESULTS)/1_2_yosys.sdc \
  $(addprefix -o ,$(abspath $(LAYOUT_INPUTS)))

LAYOUT_RUN = $(LAYOUT_FLOW) run RUN_LOG_NAME_STEM

.PHONY: floorplan place cts route gds eco layout-netlist layout-hooks layout-always

# ------------------------------------------------------------------------------
# Netlist into the flow
# ------------------------------------------------------------------------------

# The flow is called with the netlist marked old, so that it never tries to
# synthesize. A new netlist or SDC restarts the floorplan through its stamp.
layout-netlist: $(LAYOUT_NETLIST) $(LAYOUT_SDC)
	mkdir -p $(LAYOUT_RESULTS)
	cmp -s $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v || cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cmp -s $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc || cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage target runs the flow up to that stage, then writes its DEF and
# reports, which are redone only when the stage's database is newer.
LAYOUT_FILES = $(MAKE) --no-print-directory

# A stage's stamp lists the checksums of its inputs and of the stamp before
# it. When the list differs from the one of the last good run, the stage's
# results are removed, and the flow redoes it and the stages after it.
# $(1) stage, $(2) stage before it, $(3) results of the stage
LAYOUT_STAMPS = $(LAYOUT_DIR)/stamps

stage_check = mkdir -p $(LAYOUT_STAMPS) && \
  { $(if $(2),(cd $(LAYOUT_STAMPS) && sha256sum $(2).sha256) &&) \
    $(if $(LAYOUT_INPUTS_$(1)),sha256sum $(LAYOUT_INPUTS_$(1)) &&) \
    echo '$(LAYOUT_SETTINGS_$(1))'; } > $(LAYOUT_STAMPS)/$(1).new && \
  { cmp -s $(LAYOUT_STAMPS)/$(1).new $(LAYOUT_STAMPS)/$(1).sha256 \
    || { echo "Inputs of $(1) differ from its stamp, its results are removed"; \
         rm -f $(LAYOUT_STAMPS)/$(1).sha256 $(addprefix $(LAYOUT_RESULTS)/,$(3)); }; }

stage_done = mv $(LAYOUT_STAMPS)/$(1).new $(LAYOUT_STAMPS)/$(1).sha256

# A hook named in the settings but in no stage's inputs would be missed.
layout-hooks:
	@for hook in $$(grep -ho '[A-Za-z0-9_]*\.tcl' $(sort flow/config.mk $(LAYOUT_CONFIG))); do \
	  case " $(LAYOUT_INPUTS) " in *" flow/$$hook "*) ;; \
	    *) echo "flow/$$hook is named in $(LAYOUT_CONFIG) but is no stage input"; exit 1;; esac; \
	done

floorplan: layout-netlist layout-hooks
	$(call stage_check,floorplan,,1_synth.* 2_*)
	$(LAYOUT_FLOW) floorplan
	$(call stage_done,floorplan)
	$(LAYOUT_FILES) $(LAYOUT_DIR)/floorplan.def

# With LAYOUT_PINS_FIXED, the pins come fixed from the floorplan, and
# laypnr's pin placer is not run: the skip-IO placement's database is
# copied into the pin placement step's result, as the flow does itself when
# the floorplan brings its pins, and the flow goes on from there.
place: floorplan
	$(call stage_check,place,floorplan,3_*)
	$(if $(LAYOUT_PINS_FIXED),$(LAYOUT_FLOW) $(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb)
	$(if $(LAYOUT_PINS_FIXED),[ $(LAYOUT_RESULTS)/3_2_place_iop.odb -nt $(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb ] \
	  || cp $(LAYOUT_RESULTS)/3_1_place_gp_skip_io.odb $(LAYOUT_RESULTS)/3_2_place_iop.odb)
	$(LAYOUT_FLOW) place
	$(call stage_done,place)
	$(LAYOUT_FILES) $(LAYOUT_DIR)/placed.def $(LAYOUT_DIR)/placed.rpt

cts: place
	$(call stage_check,cts,place,4_*)
	$(LAYOUT_FLOW) cts
	$(call stage_done,cts)
	$(LAYOUT_FILES) $(LAYOUT_DIR)/cts.def $(LAYOUT_DIR)/cts.rpt

route: cts
	$(call stage_check,route,cts,5_*)
	$(LAYOUT_FLOW) grt
	$(LAYOUT_FILES) $(LAYOUT_DIR)/grt.def $(LAYOUT_DIR)/grt.rpt
	$(LAYOUT_FLOW) route
	$(call stage_done,route)
	$(LAYOUT_FILES) $(LAYOUT_DIR)/route.def

gds: route
	$(call stage_check,gds,route,6_*)
	$(LAYOUT_FLOW) finish
	$(call stage_done,gds)
	$(LAYOUT_FILES) $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.rpt $(LAYOUT_DIR)/final.png

# The report scripts count by content too. Their stamp is rewritten only when
# it changes, so that its date moves with the content.
$(LAYOUT_STAMPS)/report.sha256: layout-always
	mkdir -p $(@D)
	sha256sum flow/report_stage.tcl flow/clock_report.tcl > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

layout-always:

# ------------------------------------------------------------------------------
# Stage files
# ------------------------------------------------------------------------------

$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_RESULTS)/2_floorplan.odb
	$(LAYOUT_RUN)=write_floorplan RUN_SCRIPT=$(abspath flow/write_stage.tcl) \
	  STAGE_ODB=2_floorplan.odb STAGE_DEF=$@

$(LAYOUT_DIR)/placed.def: $(LAYOUT_RESULTS)/3_place.odb
	$(LAYOUT_RUN)=write_placed RUN_SCRIPT=$(abspath flow/write_stage.tcl) \
	  STAGE_ODB=3_place.odb STAGE_DEF=$@ STAGE_VERILOG=$(LAYOUT_DIR)/placed.v

$(LAYOUT_DIR)/placed.rpt: $(LAYOUT_RESULTS)/3_place.odb $(LAYOUT_STAMPS)/report.sha256
	$(LAYOUT_RUN)=report_placed RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	  STAGE_ODB=3_place.odb STAGE_REPORT=$@

$(LAYOUT_DIR)/cts.def: $(LAYOUT_RESULTS)/4_cts.odb
	$(LAYOUT_RUN)=write_cts RUN_SCRIPT=$(abspath flow/write_stage.tcl) \
	  STAGE_ODB=4_cts.odb STAGE_DEF=$@

$(LAYOUT_DIR)/cts.rpt: $(LAYOUT_RESULTS)/4_cts.odb $(LAYOUT_STAMPS)/report.sha256
	$(LAYOUT_RUN)=report_cts RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	  STAGE_ODB=4_cts.odb STAGE_REPORT=$@

$(LAYOUT_DIR)/grt.def: $(LAYOUT_RESULTS)/5_1_grt.odb
	$(LAYOUT_RUN)=write_grt RUN_SCRIPT=$(abspath flow/write_stage.tcl) \
	  STAGE_ODB=5_1_grt.odb STAGE_DEF=$@

$(LAYOUT_DIR)/grt.rpt: $(LAYOUT_RESULTS)/5_1_grt.odb $(LAYOUT_STAMPS)/report.sha256
	$(LAYOUT_RUN)=report_grt RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	  STAGE_ODB=5_1_grt.odb STAGE_REPORT=$@ STAGE_PARASITICS=global_routing

$(LAYOUT_DIR)/route.def: $(LAYOUT_RESULTS)/5_route.odb
	$(LAYOUT_RUN)=write_route RUN_SCRIPT=$(abspath flow/write_stage.tcl) \
	  STAGE_ODB=5_route.odb STAGE_DEF=$@

$(LAYOUT_DIR)/final.def: $(LAYOUT_RESULTS)/6_final.odb
	$(LAYOUT_RUN)=write_final RUN_SCRIPT=$(abspath flow/write_stage.tcl) \
	  STAGE_ODB=6_final.odb STAGE_DEF=$@ STAGE_VERILOG=$(LAYOUT_DIR)/final.v

$(LAYOUT_DIR)/final.gds: $(LAYOUT_RESULTS)/6_final.gds
	cp $< $@

$(LAYOUT_DIR)/final.rpt: $(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_STAMPS)/report.sha256
	$(LAYOUT_RUN)=report_final RUN_SCRIPT=$(abspath flow/report_stage.tcl) \
	  STAGE_ODB=6_final.odb STAGE_REPORT=$@ STAGE_PARASITICS=extraction

# ------------------------------------------------------------------------------
# Engineering change
# ------------------------------------------------------------------------------

# The repaired layout is the fill stage of a flow variant of its own, whose
# final report and GDS merge then run as usual. Its files replace the final
# ones.
eco: gds
	mkdir -p $(LAYOUT_ECO)
	$(LAYOUT_RUN)=eco RUN_SCRIPT=$(abspath flow/eco.tcl) STAGE_ODB=6_final.odb \
	  ECO_ODB=$(LAYOUT_ECO)/6_1_fill.odb ECO_SDC=$(LAYOUT_ECO)/6_1_fill.sdc
	cp $(LAYOUT_ECO)/6_1_fill.sdc $(LAYOUT_ECO)/6_final.sdc
	$(LAYOUT_FLOW) FLOW_VARIANT=eco do-6_report do-gds
	$(LAYOUT_RUN)=write_eco RUN_SCRIPT=$(abspath flow/write_stage.tcl) FLOW_VARIANT=eco \
	  STAGE_ODB=6_final.odb STAGE_DEF=$(LAYOUT_DIR)/eco.def STAGE_VERILOG=$(LAYOUT_DIR)/eco.v
	$(LAYOUT_RUN)=report_eco RUN_SCRIPT=$(abspath flow/report_stage.tcl) FLOW_VARIANT=eco \
	  STAGE_ODB=6_final.odb STAGE_REPORT=$(LAYOUT_DIR)/eco.rpt STAGE_PARASITICS=extraction
	cp $(LAYOUT_DIR)/eco.def $(LAYOUT_DIR)/final.def
	cp $(LAYOUT_DIR)/eco.v $(LAYOUT_DIR)/final.v
	cp $(LAYOUT_DIR)/eco.rpt $(LAYOUT_DIR)/final.rpt
	cp $(LAYOUT_DIR)/eco.spef $(LAYOUT_DIR)/final.spef
	cp $(LAYOUT_DIR)/eco.clocks $(LAYOUT_DIR)/final.clocks
	cp $(LAYOUT_ECO)/6_final.gds $(LAYOUT_DIR)/final.gds
	$(LAYOUT_FILES) $(LAYOUT_DIR)/final.png

# ------------------------------------------------------------------------------
# Sign-off modes
# ------------------------------------------------------------------------------

# Each sign-off SDC alone on the final layout and its extraction
LAYOUT_MODES = func shift

.PHONY: mode-timing

mode-timing:
	for mode in $(LAYOUT_MODES); do \
	  $(LAYOUT_RUN)=timing_$$mode RUN_SCRIPT=$(abspath flow/mode_timing.tcl) FLOW_VARIANT=eco \
	    STAGE_ODB=6_final.odb MODE_SDC=$(abspath constraints/pandanus_rpi.$$mode.sdc) \
	    MODE_SPEF=$(LAYOUT_DIR)/eco.spef MODE_REPORT=$(LAYOUT_DIR)/$$mode.timing || exit 1; \
	done

# Worst setup endpoints and paths of a stage's database, while working:
# make stage-paths PATHS_STAGE=3_place
PATHS_STAGE ?= 3_place

.PHONY: stage-paths

stage-paths:
	$(LAYOUT_RUN)=paths_$(PATHS_STAGE) RUN_SCRIPT=$(abspath flow/stage_paths.tcl) \
	  STAGE_ODB=$(PATHS_STAGE).odb STAGE_PATHS=$(LAYOUT_DIR)/$(PATHS_STAGE).paths
