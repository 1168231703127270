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
	signoff run $(GRADE_CONFIG) --only lock --out build/signoff/grade_lock

grade-function: grade-sources
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j 6 \
	  --out build/signoff/grade_function
