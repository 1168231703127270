# ==============================================================================
# Makefile : build targets of the replay injector
# ==============================================================================

.DEFAULT_GOAL := place

include tools/synthesis.mk
include tools/layout.mk
include checks/checks.mk
include eco/eco1.mk
include eco/eco2/eco2.mk
include grade/grade.mk
include eco/eco4/eco4.mk
include tools/eco1.mk
include tools/spares.mk
include tools/eco2.mk
include tools/grade.mk
include eco/formal/formal.mk

# ------------------------------------------------------------------------------
# Model and bench
# ------------------------------------------------------------------------------

.PHONY: model bench

model:
	model/murphi/run_models.sh

bench:
	signoff run signoff/pandanus_rpi.toml --only lock,design,bench --out build/signoff/bench

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

.PHONY: picture

picture: $(LAYOUT_DIR)/placed.png

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -exit -no_init -gui flow/picture.tcl

# The README's picture shows the placed cells by unit, the macros and the pin
# edges of the final layout.
doc/images/layout.png: $(LAYOUT_DIR)/final.def flow/unit_picture.py
	mkdir -p doc/images
	python3 flow/unit_picture.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef $< $@

# Spare clusters of release 1.2 over its final layout
doc/images/spares_clusters.png: build/spares/layout/final.def flow/spares_picture.py flow/unit_picture.py
	mkdir -p doc/images
	python3 flow/spares_picture.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef $< $@

# Used spares and rerouted nets of release 1.3 over release 1.2, and the list
# of rerouted nets
doc/images/eco2_changes.png: build/spares/layout/final.def build/eco2/layout/final.def build/eco2/layout/used_spares.txt \
                             build/eco2/layout/mapping.txt flow/eco2_picture.py flow/unit_picture.py
	mkdir -p doc/images
	python3 flow/eco2_picture.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef $(wordlist 1,3,$^) $@ \
	  --mapping build/eco2/layout/mapping.txt --nets-out build/eco2/layout/rerouted_nets.txt

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEW_DIR    := $(LAYOUT_DIR)/views
VIEW_MODES  := func shift
VIEW_CHECKS := $(abspath $(CHECK_DIR)/views)

# The final files are those of the repair.
VIEW_DEF     := $(LAYOUT_DIR)/final.def
VIEW_SPEF    := $(LAYOUT_DIR)/final.spef
VIEW_NETLIST := $(LAYOUT_DIR)/final.v
VIEW_GDS     := $(LAYOUT_DIR)/final.gds

VIEW_THREADS ?= 2
VIEW_SESSION  = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_DIR=$(VIEW_DIR) \
  VIEW_DEF=$(VIEW_DEF) VIEW_SPEF=$(VIEW_SPEF)
VIEW_OPENROAD = openroad -exit -no_init -threads $(VIEW_THREADS)

# Corners of the stand-alone SDC. Empty gives one file a mode at SS, as in the
# released views, and a list such as "SS FF" gives pandanus_rpi.MODE.CORNER.sdc.
VIEW_SDC_CORNERS ?=
VIEW_SDC_FILES    = $(foreach mode,$(VIEW_MODES),$(if $(VIEW_SDC_CORNERS), \
  $(foreach corner,$(VIEW_SDC_CORNERS),$(VIEW_DIR)/pandanus_rpi.$(mode).$(corner).sdc), \
  $(VIEW_DIR)/pandanus_rpi.$(mode).sdc))
VIEW_SDC_FUNC     = $(firstword $(filter %/pandanus_rpi.func.sdc %/pandanus_rpi.func.SS.sdc,$(VIEW_SDC_FILES)))

.PHONY: views check-views-sdc check-views-sdc-fault

views: $(foreach corner,SS FF,$(VIEW_DIR)/pandanus_rpi_$(corner).lib) $(VIEW_SDC_FILES) \
       $(VIEW_DIR)/readback.txt $(VIEW_DIR)/final.gds $(VIEW_DIR)/final.v $(VIEW_DIR)/final.spef

$(VIEW_DIR)/final.gds: $(VIEW_GDS)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/final.v: $(VIEW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/final.spef: $(VIEW_SPEF)
	mkdir -p $(@D)
	cp $< $@

# The timing views are written from an SDC without the input driving cell,
# which the timing model would otherwise count into every arc.
$(VIEW_DIR)/pandanus_rpi.sdc: constraints/pandanus_rpi.func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# The SS session also writes the abstract LEF and the list of ports whose
# arcs pass a macro.
$(VIEW_DIR)/pandanus_rpi_%.lib: $(VIEW_DIR)/pandanus_rpi.sdc $(VIEW_DEF) $(VIEW_SPEF) \
                                flow/views.tcl flow/view_libraries.tcl
	$(VIEW_SESSION) VIEW_CORNER=$* VIEW_SDC=$< \
	  $(VIEW_OPENROAD) flow/views.tcl > $(VIEW_DIR)/views_$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/views_$*.log; rm -f $@; exit 1; }

# Stand-alone constraints of each mode, with the port budgets as numbers
$(VIEW_DIR)/pandanus_rpi.%.sdc: constraints/pandanus_rpi.%.sdc $(VIEW_DEF) $(VIEW_SPEF) \
                                flow/views_sdc.tcl flow/view_libraries.tcl
	mkdir -p $(@D)
	$(VIEW_SESSION) VIEW_CORNER=SS MODE_SDC=$< MODE_OUT=$@ \
	  $(VIEW_OPENROAD) flow/views_sdc.tcl > $(VIEW_DIR)/views_sdc_$*.log 2>&1 \
	  || { tail -n 20 $(VIEW_DIR)/views_sdc_$*.log; rm -f $@; exit 1; }

# The same at each corner of VIEW_SDC_CORNERS, with that corner's arrivals
define VIEW_SDC_AT_CORNER
$$(VIEW_DIR)/pandanus_rpi.%.$(1).sdc: constraints/pandanus_rpi.%.sdc $$(VIEW_DEF) $$(VIEW_SPEF) \
                                      flow/views_sdc.tcl flow/view_libraries.tcl
	mkdir -p $$(@D)
	$$(VIEW_SESSION) VIEW_CORNER=$(1) MODE_SDC=$$< MODE_OUT=$$@ \
	  $$(VIEW_OPENROAD) flow/views_sdc.tcl > $$(VIEW_DIR)/views_sdc_$$*_$(1).log 2>&1 \
	  || { tail -n 20 $$(VIEW_DIR)/views_sdc_$$*_$(1).log; rm -f $$@; exit 1; }
endef
$(foreach corner,$(VIEW_SDC_CORNERS),$(eval $(call VIEW_SDC_AT_CORNER,$(corner))))

# The readback takes its derates from pandanus_rpi.func.sdc, so a per-corner
# set lends it the SS file under that name for the readback only.
$(VIEW_DIR)/readback.txt: $(VIEW_DIR)/pandanus_rpi_SS.lib $(VIEW_DIR)/pandanus_rpi_FF.lib \
                          $(VIEW_SDC_FUNC) checks/views_readback.py flow/views_readback.tcl
ifeq ($(VIEW_SDC_CORNERS),)
	python3 checks/views_readback.py $(VIEW_DIR) --out $@
else
	cp $(VIEW_SDC_FUNC) $(VIEW_DIR)/pandanus_rpi.func.sdc
	python3 checks/views_readback.py $(VIEW_DIR) --out $@; status=$$?; \
	  rm -f $(VIEW_DIR)/pandanus_rpi.func.sdc; exit $$status
endif

# Each written SDC against its source on the block's netlist and extraction.
# A per-corner file is timed at its own corner, where setup, hold and the
# slack through every port must agree.
check-views-sdc: views
ifeq ($(VIEW_SDC_CORNERS),)
	for mode in $(VIEW_MODES); do \
	  python3 checks/views_sdc_check.py $(VIEW_DIR)/pandanus_rpi.$$mode.sdc constraints/pandanus_rpi.$$mode.sdc \
	    --netlist $(VIEW_DIR)/final.v --spef $(VIEW_DIR)/final.spef --out $(VIEW_CHECKS) \
	    --threads $(VIEW_THREADS) || exit 1; \
	done
else
	for mode in $(VIEW_MODES); do for corner in $(VIEW_SDC_CORNERS); do \
	  python3 checks/views_sdc_check.py $(VIEW_DIR)/pandanus_rpi.$$mode.$$corner.sdc constraints/pandanus_rpi.$$mode.sdc \
	    --corner $$corner --judge setup hold --ports \
	    --netlist $(VIEW_DIR)/final.v --spef $(VIEW_DIR)/final.spef --out $(VIEW_CHECKS) \
	    --threads $(VIEW_THREADS) || exit 1; \
	done; done
endif

# A copy of the function-mode SDC with the clk_core period at 1000 ps must fail.
# With per-corner files, so must an FF file whose -min input delays are the SS
# figures, on hold at the input ports alone.
check-views-sdc-fault: views
	mkdir -p $(VIEW_CHECKS)
	sed -e 's/^\(create_clock -name clk_core -period \)[0-9.]*/\11000.0000/' \
	  $(VIEW_SDC_FUNC) > $(VIEW_CHECKS)/damaged.func.sdc
	! grep -q "^create_clock -name clk_core -period 937" $(VIEW_CHECKS)/damaged.func.sdc
	! python3 checks/views_sdc_check.py $(VIEW_CHECKS)/damaged.func.sdc constraints/pandanus_rpi.func.sdc \
	  --netlist $(VIEW_DIR)/final.v --spef $(VIEW_DIR)/final.spef --out $(VIEW_CHECKS) --reuse-original \
	  --threads $(VIEW_THREADS) \
	  > $(VIEW_CHECKS)/damaged.func.log
	grep -q "FAIL views SDC: clock clk_core differs" $(VIEW_CHECKS)/damaged.func.log
	grep -q "FAIL views SDC: worst setup slack of clk_core moved" $(VIEW_CHECKS)/damaged.func.log
	@echo "views SDC check fails on the damaged clk_core period, as it must"
ifneq ($(VIEW_SDC_CORNERS),)
	awk '$$1 == "set_input_delay" && / -min / { key = $$0; sub(/^set_input_delay [^ ]+ /, "", key) } \
	     NR == FNR { if (key != "") slow[key] = $$2; key = ""; next } \
	     key in slow { $$2 = slow[key] } { key = ""; print }' \
	  $(VIEW_DIR)/pandanus_rpi.func.SS.sdc $(VIEW_DIR)/pandanus_rpi.func.FF.sdc > $(VIEW_CHECKS)/damaged.func.FF.sdc
	diff $(VIEW_DIR)/pandanus_rpi.func.FF.sdc $(VIEW_CHECKS)/damaged.func.FF.sdc | grep "^>" > $(VIEW_CHECKS)/damaged.func.FF.diff
	test -s $(VIEW_CHECKS)/damaged.func.FF.diff
	! grep -v "^> set_input_delay [0-9.]* .*-min " $(VIEW_CHECKS)/damaged.func.FF.diff
	! python3 checks/views_sdc_check.py $(VIEW_CHECKS)/damaged.func.FF.sdc constraints/pandanus_rpi.func.sdc \
	  --corner FF --judge setup hold --ports \
	  --netlist $(VIEW_DIR)/final.v --spef $(VIEW_DIR)/final.spef --out $(VIEW_CHECKS) --reuse-original \
	  --threads $(VIEW_THREADS) \
	  > $(VIEW_CHECKS)/damaged.func.FF.log
	grep -q "FAIL views SDC: hold slack of [0-9]* input ports moved" $(VIEW_CHECKS)/damaged.func.FF.log
	! grep -q "FAIL views SDC: .*setup" $(VIEW_CHECKS)/damaged.func.FF.log
	@echo "views SDC check fails on SS hold figures in the FF file, as it must"
endif
