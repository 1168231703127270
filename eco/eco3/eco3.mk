# ==============================================================================
# eco3.mk : repair levels of both grades
# ==============================================================================

# ECO 3 of the 1,066.7 MHz grade and ECO 1 of the 1,200 MHz grade carry the
# same repair patches, on release 1.3's sources and on release 2.0's. The
# repair changes four units and adds a 39-bit path from the divergence check
# to the log reader, so each level is laid out afresh in release 1.3's
# outline and pins by the grade's flow at its own period, with its spare
# clusters. Each target below runs the grade's target of the same name with
# the level's folder, patches, period and files. Their hand-off SDC comes
# for each mode and corner. The bench chains a test onto its idle run, so
# the idle power is taken from the idle test alone, given as plusargs.
ECO3_PATCHES := eco/eco3/rtl.patch eco/eco3/bench.patch

# In ECO 3's layout the APB and injection logic lie farther from the
# cluster sites than in the grade's, so a cluster's second flop takes
# another clock's leaf within 30 um rather than 20 um. With 20 um, the
# unused clk_emu and pclk spare flops of a trial of ECO 3 reached 52.5 and
# 34.7 um of their logic.
ECO3_LEVEL = GRADE_DIR=build/eco3 GRADE_PATCHES="$(ECO3_PATCHES)" GRADE_PERIOD=937.5 \
  GRADE_CONFIG=signoff/pandanus_rpi_eco3.toml GRADE_LIMITS=signoff/pandanus_rpi_eco3.limits.toml \
  GRADE_OFFSET_DOC=doc/clock_offsets_eco3.rst GRADE_MAKE_PREFIX=eco3- \
  GRADE_TITLE="ECO 3 of the 1,066.7 MHz grade" GRADE_SPARE_MIX_UM=30 GRADE_SDC_CORNERS="SS FF" \
  GRADE_IDLE_WORKLOAD=+test=idle

GRADE_ECO1_LEVEL = GRADE_DIR=build/grade_eco1 GRADE_PATCHES="$(GRADE_PATCHES) $(ECO3_PATCHES)" GRADE_PERIOD=833.3 \
  GRADE_CONFIG=signoff/pandanus_rpi_1200_eco1.toml GRADE_LIMITS=signoff/pandanus_rpi_1200_eco1.limits.toml \
  GRADE_OFFSET_DOC=doc/clock_offsets_1200_eco1.rst GRADE_MAKE_PREFIX=grade-eco1- \
  GRADE_TITLE="ECO 1 of the 1,200 MHz grade" GRADE_SDC_CORNERS="SS FF" \
  GRADE_IDLE_WORKLOAD=+test=idle

REPAIR_TARGETS := sources lock function synth floorplan place cts route gds eco layout spares \
  equivalence early early-placed $(GRADE_CHECK_TARGETS) \
  spares-reach spares-finder-fault spares-flop-reach spares-flop-reach-fault

.PHONY: $(addprefix eco3-,$(REPAIR_TARGETS)) $(addprefix grade-eco1-,$(REPAIR_TARGETS))

# REPAIR_OLD names files that the call must take as they are.
REPAIR_OLD ?=

$(addprefix eco3-,$(REPAIR_TARGETS)):
	$(MAKE) --no-print-directory grade-$(patsubst eco3-%,%,$@) $(ECO3_LEVEL) $(addprefix -o ,$(REPAIR_OLD))

$(addprefix grade-eco1-,$(REPAIR_TARGETS)):
	$(MAKE) --no-print-directory grade-$(patsubst grade-eco1-%,%,$@) $(GRADE_ECO1_LEVEL) $(addprefix -o ,$(REPAIR_OLD))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# As the grade in CI: placed with release 1.0's pins once ci-release has
# placed release 1.0, then the floorplan check, the equivalence of the placed
# netlist and the early run on the placed database.
.PHONY: ci-eco3 ci-grade-eco1

ci-eco3 ci-grade-eco1: ci-%: %-lock %-synth %-function
	while [ ! -e build/ci-placed.rc ]; do sleep 10; done
	test "$$(cat build/ci-placed.rc)" = 0
	$(MAKE) --no-print-directory $*-place GRADE_PIN_DEF=$(CI_PIN_DEF) REPAIR_OLD=$(CI_PIN_DEF)
	$(MAKE) --no-print-directory $*-check-floorplan GRADE_FINAL_DEF=build/$(subst -,_,$*)/layout/placed.def
	$(MAKE) --no-print-directory $*-equivalence
	$(MAKE) --no-print-directory $*-early-placed

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Placed cells by unit, macros and pin edges of each repair level's final
# layout
.PHONY: repair-pictures

repair-pictures: doc/images/eco3_layout.png doc/images/grade_eco1_layout.png

doc/images/eco3_layout.png doc/images/grade_eco1_layout.png: doc/images/%_layout.png: build/%/spares/final.def flow/unit_picture.py
	mkdir -p doc/images
	python3 flow/unit_picture.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef $< $@
