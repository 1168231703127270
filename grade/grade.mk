# ==============================================================================
# grade.mk : sources of the 1,200 MHz speed grade
# ==============================================================================

# The grade's patches apply on top of ECO 2's patched copy: the RTL patch,
# and the bench patch, which changes the clk_core generator alone.
GRADE_DIR     := build/grade
GRADE_SRC     := $(GRADE_DIR)/src
GRADE_PATCHES := grade/rtl.patch grade/bench.patch
GRADE_RTL     := $(GRADE_SRC)/rtl
GRADE_CONFIG  := signoff/pandanus_rpi_1200.toml
GRADE_LIMITS  := signoff/pandanus_rpi_1200.limits.toml

# The repair levels run these targets with a folder of their own, whose name
# also names their runs and reports.
GRADE_NAME     = $(notdir $(GRADE_DIR))

# Every SDC and flow step of the grade reads this period.
GRADE_PERIOD  := 833.3

.PHONY: grade-sources grade-lock grade-function

grade-sources: $(GRADE_SRC)/.stamp

# The patched tree is built aside and synced by content, so that a file keeps
# its date unless the patches change it.
$(GRADE_SRC)/.stamp: $(GRADE_PATCHES) $(ECO2_SRC)/.stamp grade/grade.mk
	rm -rf $(GRADE_DIR)/patched
	mkdir -p $(GRADE_DIR)/patched $(GRADE_SRC)
	cp -r $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model $(ECO2_SRC)/tests $(GRADE_DIR)/patched/
	for patch in $(GRADE_PATCHES); do \
	  patch -d $(GRADE_DIR)/patched -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -rc --delete $(GRADE_DIR)/patched/ $(GRADE_SRC)/
	rm -rf $(GRADE_DIR)/patched
	touch $@

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

grade-lock:
	signoff run $(GRADE_CONFIG) --only lock --out build/signoff/$(GRADE_NAME)_lock

grade-function: grade-sources
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j 6 \
	  --out build/signoff/$(GRADE_NAME)_function

# The early run on the grade's placed database, which CI builds with release
# 1.0's pins
.PHONY: grade-early-placed

grade-early-placed:
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/layout/placed.def --out build/signoff/$(GRADE_NAME)_early

# ------------------------------------------------------------------------------
# Stage budgets
# ------------------------------------------------------------------------------

.PHONY: grade-budget

# The stages of the grade's budget timed at its period on release 1.3's final
# layout and on the grade's, at the slow corner (specification, section 15.2)
grade-budget: runs/grade_budget.txt

GRADE_BUDGET_DIR := $(GRADE_DIR)/budget

$(GRADE_BUDGET_DIR)/%.txt: flow/grade_budget.tcl $(SYNTH_FUNC_SDC)
	mkdir -p $(@D)
	CLK_CORE_PERIOD=$(GRADE_PERIOD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  BUDGET_DEF=$(BUDGET_LAYOUT_$*)/final.def BUDGET_SPEF=$(BUDGET_LAYOUT_$*)/final.spef \
	  BUDGET_SDC=$(SYNTH_FUNC_SDC) BUDGET_REPORT=$@ \
	  openroad -exit -no_init -threads 2 flow/grade_budget.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -n 20 $(@D)/$*.log; rm -f $@; exit 1; }

BUDGET_LAYOUT_release13 := build/eco2/layout
BUDGET_LAYOUT_grade     := build/grade/spares

# BUDGET_BUILD names the build whose layouts were timed.
BUDGET_BUILD ?= the build of this checkout

runs/grade_budget.txt: $(GRADE_BUDGET_DIR)/release13.txt $(GRADE_BUDGET_DIR)/grade.txt
	{ echo "# Written by make grade-budget from flow/grade_budget.tcl at commit $$(git rev-parse --short HEAD),"; \
	  echo "# on the final layouts of $(BUDGET_BUILD)."; \
	  echo "# Setup slack in ps at SS with clk_core at $(GRADE_PERIOD) ps, worst path of each stage."; \
	  echo; echo "Release 1.3, final layout"; cat $(GRADE_BUDGET_DIR)/release13.txt; \
	  echo; echo "1,200 MHz grade, final layout"; cat $(GRADE_BUDGET_DIR)/grade.txt; } > $@

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The README's pictures of the grade: placed cells by unit, macros and pin
# edges of its final layout, and its spare clusters
.PHONY: grade-pictures

grade-pictures: doc/images/grade_layout.png doc/images/grade_spares.png

doc/images/grade_layout.png: build/grade/spares/final.def flow/unit_picture.py
	mkdir -p doc/images
	python3 flow/unit_picture.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef $< $@

doc/images/grade_spares.png: build/grade/spares/final.def flow/spares_picture.py flow/unit_picture.py
	mkdir -p doc/images
	python3 flow/spares_picture.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef --cells-label "cells of release 2.0" $< $@
