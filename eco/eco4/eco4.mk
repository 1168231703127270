# ==============================================================================
# eco4.mk : repair levels of both grades, second pass
# ==============================================================================

# ECO 4 of the 1,066.7 MHz grade (release 1.5) and ECO 2 of the 1,200 MHz
# grade (release 2.2) carry the same repair patches, on release 1.3's
# sources and on release 2.0's. The patches hold the whole repair: that of
# releases 1.4 and 2.1 and the events acknowledged in the pclk edges before
# the pclk reset takes effect. Each level is laid out afresh in release
# 1.3's outline and pins by the grade's flow at its own period, with its
# spare clusters. Each target below runs the grade's target of the same name
# with the level's folder, patches, period and files. Their hand-off SDC
# comes for each mode and corner. The bench chains a test onto its idle run,
# so the idle power is taken from the idle test alone, given as plusargs.
ECO4_PATCHES := eco/eco4/rtl.patch eco/eco4/bench.patch

# In the 1,066.7 MHz grade's repair the APB and injection logic lie farther
# from the cluster sites than in the grade's, so a cluster's second flop
# takes another clock's leaf within 30 um rather than 20 um. With 20 um, the
# unused clk_emu and pclk spare flops of a trial of release 1.4 reached 52.5
# and 34.7 um of their logic. Legalization of release 1.5's clusters moved
# one spare cell 6.46 um, so the level allows moves of 7 um; the spare
# finder still holds every cluster to the 25 um reach.
ECO4_LEVEL = GRADE_DIR=build/eco4 GRADE_PATCHES="$(ECO4_PATCHES)" GRADE_PERIOD=937.5 \
  GRADE_CONFIG=signoff/pandanus_rpi_eco4.toml GRADE_LIMITS=signoff/pandanus_rpi_eco4.limits.toml \
  GRADE_OFFSET_DOC=doc/clock_offsets_eco4.rst GRADE_MAKE_PREFIX=eco4- \
  GRADE_TITLE="ECO 4 of the 1,066.7 MHz grade" GRADE_SPARE_MIX_UM=30 GRADE_SPARE_MOVE_UM=7 \
  GRADE_SDC_CORNERS="SS FF" \
  GRADE_IDLE_WORKLOAD=+test=idle

GRADE_ECO2_LEVEL = GRADE_DIR=build/grade_eco2 GRADE_PATCHES="$(GRADE_PATCHES) $(ECO4_PATCHES)" GRADE_PERIOD=833.3 \
  GRADE_CONFIG=signoff/pandanus_rpi_1200_eco2.toml GRADE_LIMITS=signoff/pandanus_rpi_1200_eco2.limits.toml \
  GRADE_OFFSET_DOC=doc/clock_offsets_1200_eco2.rst GRADE_MAKE_PREFIX=grade-eco2- \
  GRADE_TITLE="ECO 2 of the 1,200 MHz grade" GRADE_SDC_CORNERS="SS FF" \
  GRADE_IDLE_WORKLOAD=+test=idle

REPAIR_TARGETS := sources lock function synth floorplan place cts route gds eco layout spares \
  equivalence early early-placed $(GRADE_CHECK_TARGETS) \
  spares-reach spares-finder-fault spares-flop-reach spares-flop-reach-fault

.PHONY: $(addprefix eco4-,$(REPAIR_TARGETS)) $(addprefix grade-eco2-,$(REPAIR_TARGETS))

# REPAIR_OLD names files that the call must take as they are.
REPAIR_OLD ?=

$(addprefix eco4-,$(REPAIR_TARGETS)):
	$(MAKE) --no-print-directory grade-$(patsubst eco4-%,%,$@) $(ECO4_LEVEL) $(addprefix -o ,$(REPAIR_OLD))

$(addprefix grade-eco2-,$(REPAIR_TARGETS)):
	$(MAKE) --no-print-directory grade-$(patsubst grade-eco2-%,%,$@) $(GRADE_ECO2_LEVEL) $(addprefix -o ,$(REPAIR_OLD))

# The level's bench with the pclk reset crossing into clk_core one cycle
# late, and its fault twin (design review R-8)
.PHONY: eco4-check-crossing-late eco4-check-crossing-late-fault \
  grade-eco2-check-crossing-late grade-eco2-check-crossing-late-fault

eco4-check-crossing-late eco4-check-crossing-late-fault: eco4-%: eco4-sources
	$(MAKE) --no-print-directory $* CHECK_DIR=build/eco4/checks CROSSING_SRC=build/eco4/src

grade-eco2-check-crossing-late grade-eco2-check-crossing-late-fault: grade-eco2-%: grade-eco2-sources
	$(MAKE) --no-print-directory $* CHECK_DIR=build/grade_eco2/checks CROSSING_SRC=build/grade_eco2/src

# core_control's kept slots alone, with three events close together, and
# the fault twin
.PHONY: eco4-check-kept-slots eco4-check-kept-slots-fault \
  grade-eco2-check-kept-slots grade-eco2-check-kept-slots-fault

eco4-check-kept-slots eco4-check-kept-slots-fault: eco4-%: eco4-sources
	$(MAKE) --no-print-directory $* CHECK_DIR=build/eco4/checks KEPT_RTL=build/eco4/src/rtl

grade-eco2-check-kept-slots grade-eco2-check-kept-slots-fault: grade-eco2-%: grade-eco2-sources
	$(MAKE) --no-print-directory $* CHECK_DIR=build/grade_eco2/checks KEPT_RTL=build/grade_eco2/src/rtl

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# As the grade in CI, with the bench's run with the pclk reset crossing
# late, the kept-slot bench and their fault twins: placed with release 1.0's
# pins once ci-release has placed release 1.0, then the floorplan check, the
# equivalence of the placed netlist and the early run on the placed
# database.
.PHONY: ci-eco4 ci-grade-eco2

ci-eco4 ci-grade-eco2: ci-%: %-lock %-synth %-function %-check-crossing-late %-check-crossing-late-fault \
  %-check-kept-slots %-check-kept-slots-fault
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

repair-pictures: doc/images/eco4_layout.png doc/images/grade_eco2_layout.png

doc/images/eco4_layout.png doc/images/grade_eco2_layout.png: doc/images/%_layout.png: build/%/spares/final.def flow/unit_picture.py
	mkdir -p doc/images
	python3 flow/unit_picture.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef $< $@
