# ==============================================================================
# eco1.mk : sources of ECO 1, the window check counts
# ==============================================================================

ECO1_DIR     := build/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_BASE    := $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.v model/*.py model/murphi/*)) \
                $(shell find tests/cases -type f | sort)

.PHONY: eco1-sources

eco1-sources: $(ECO1_SRC)/.stamp

# The patched tree is built aside and synced by content, so that a file keeps
# its date unless the patches change it.
$(ECO1_SRC)/.stamp: $(ECO1_PATCHES) $(ECO1_BASE) eco/eco1.mk
	rm -rf $(ECO1_DIR)/patched
	mkdir -p $(ECO1_DIR)/patched $(ECO1_SRC)
	cp -r rtl tb model tests $(ECO1_DIR)/patched/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_DIR)/patched -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO1_DIR)/patched && python3 model/make_cases.py > /dev/null
	rsync -rc --delete $(ECO1_DIR)/patched/ $(ECO1_SRC)/
	rm -rf $(ECO1_DIR)/patched
	touch $@

# ------------------------------------------------------------------------------
# Netlist edit
# ------------------------------------------------------------------------------

# Release registers whose input logic the patch changes: the read data and the
# refusal take the new offset.
ECO1_CHANGED := u_apb_registers.apb_prdata* u_apb_registers.apb_pslverr

ECO1_RELEASE_NETLIST := build/synth/pandanus_rpi.v
ECO1_NETLIST         := $(ECO1_DIR)/synth/pandanus_rpi.v
ECO1_EDIT            := $(ECO1_DIR)/changes/edit.tcl

.PHONY: eco1-edit

eco1-edit: $(ECO1_EDIT)

$(ECO1_EDIT): $(ECO1_RELEASE_NETLIST) $(ECO1_NETLIST) flow/eco1_diff.py eco/eco1.mk
	mkdir -p $(@D)
	python3 flow/eco1_diff.py $(ECO1_RELEASE_NETLIST) $(ECO1_NETLIST) --lib $(SYNTH_LIBS) \
	  --changed $(ECO1_CHANGED) --rounds 8 --edit $@.part --summary $(@D)/summary.json
	mv $@.part $@

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: eco1-test-model eco1-function eco1-early

eco1-test-model: eco1-sources
	cd $(ECO1_SRC) && python3 -m pytest -q -p no:cacheprovider model/
	cd $(ECO1_SRC) && python3 model/make_cases.py --check

eco1-function: eco1-sources
	signoff run signoff/pandanus_rpi_eco1.toml --only lock,design,bench,coverage,mutants -j 6 \
	  --out build/signoff/eco1_function

# The ECO level is not placed in CI, so its constraints are held against the
# synthesized netlist of the patched RTL.
eco1-early: $(ECO1_NETLIST)
	signoff run signoff/pandanus_rpi_eco1.toml --early $(ECO1_NETLIST) --out build/signoff/eco1_early

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# New and removed cells over the release layout, for the run record
doc/images/eco1_changes.png: build/layout/final.def build/eco1/layout/final.def flow/eco1_picture.py flow/unit_picture.py
	mkdir -p doc/images
	python3 flow/eco1_picture.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef $(wordlist 1,2,$^) $@
