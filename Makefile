# ==============================================================================
# Makefile : build targets of the replay injector
# ==============================================================================

.DEFAULT_GOAL := place

include tools/synthesis.mk
include tools/layout.mk
include checks/checks.mk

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

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The timing views are written from an SDC without the input driving cell,
# which the timing model would otherwise count into every arc.
VIEW_DIR := $(LAYOUT_DIR)/views

.PHONY: views

views: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.spef
	mkdir -p $(VIEW_DIR)
	grep -v '^set_driving_cell' constraints/pandanus_rpi.func.sdc > $(VIEW_DIR)/pandanus_rpi.sdc
	for corner in SS FF; do \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) \
	  VIEW_DEF=$(LAYOUT_DIR)/final.def VIEW_SPEF=$(LAYOUT_DIR)/final.spef VIEW_SDC=$(VIEW_DIR)/pandanus_rpi.sdc \
	    openroad -exit -no_init flow/views.tcl > $(VIEW_DIR)/views_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEW_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef $(VIEW_DIR)/
	cp constraints/pandanus_rpi.func.sdc constraints/pandanus_rpi.shift.sdc $(VIEW_DIR)/
