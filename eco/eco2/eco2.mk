# ==============================================================================
# eco2.mk : sources of ECO 2, the count wait behind STATUS.DONE
# ==============================================================================

# ECO 2's patches apply on top of ECO 1's patched copy (RTL, bench, model).
ECO2_DIR     := build/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_PATCHES := $(sort $(wildcard eco/eco2/*.patch))
ECO2_RTL     := $(ECO2_SRC)/rtl

.PHONY: eco2-sources eco2-test-model eco2-function eco2-early eco2-lock

eco2-sources: $(ECO2_SRC)/.stamp

# The patched tree is built aside and synced by content, so that a file keeps
# its date unless the patches change it.
$(ECO2_SRC)/.stamp: $(ECO2_PATCHES) $(ECO1_SRC)/.stamp eco/eco2/eco2.mk
	rm -rf $(ECO2_DIR)/patched
	mkdir -p $(ECO2_DIR)/patched $(ECO2_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/model $(ECO1_SRC)/tests $(ECO2_DIR)/patched/
	for patch in $(ECO2_PATCHES); do \
	  patch -d $(ECO2_DIR)/patched -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	cd $(ECO2_DIR)/patched && python3 model/make_cases.py > /dev/null
	rsync -rc --delete $(ECO2_DIR)/patched/ $(ECO2_SRC)/
	rm -rf $(ECO2_DIR)/patched
	touch $@

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

eco2-test-model: eco2-sources
	cd $(ECO2_SRC) && python3 -m pytest -q -p no:cacheprovider model/
	cd $(ECO2_SRC) && python3 model/make_cases.py --check

eco2-lock:
	signoff run signoff/pandanus_rpi_eco2.toml --only lock --out build/signoff/eco2_lock

eco2-function: eco2-sources
	signoff run signoff/pandanus_rpi_eco2.toml --only lock,design,bench,coverage,mutants -j 6 \
	  --out build/signoff/eco2_function

# ------------------------------------------------------------------------------
# Protocol models
# ------------------------------------------------------------------------------

.PHONY: eco2-model eco2-model-fault eco2-model-fault-request

ECO2_MODEL_BUILD := $(abspath $(ECO2_DIR)/murphi)

eco2-model: eco2-sources
	cd $(ECO2_SRC) && MODEL_BUILD=$(ECO2_MODEL_BUILD) model/murphi/run_models.sh

# The status model with DONE shown before the first copy after a reset, as
# the first ECO 2 draft had it, must fail on the counts read after DONE.
eco2-model-fault: eco2-sources
	mkdir -p $(ECO2_MODEL_BUILD)/fault
	sed 's/^\(  DONE_AFTER_FIRST_COPY: \)true;/\1false;/' $(ECO2_SRC)/model/murphi/status_counts.m \
	  > $(ECO2_MODEL_BUILD)/fault/status_counts.m
	grep -q '^  DONE_AFTER_FIRST_COPY: false;' $(ECO2_MODEL_BUILD)/fault/status_counts.m
	rumur --threads 2 --deadlock-detection stuttering --output $(ECO2_MODEL_BUILD)/fault/status_counts.c \
	  $(ECO2_MODEL_BUILD)/fault/status_counts.m
	cc -O2 -mcx16 -std=c11 -o $(ECO2_MODEL_BUILD)/fault/status_counts $(ECO2_MODEL_BUILD)/fault/status_counts.c -lpthread
	! timeout 300 $(ECO2_MODEL_BUILD)/fault/status_counts > $(ECO2_MODEL_BUILD)/fault/status_counts.log 2>&1
	grep -q 'invariant "counts final when the host sees the end" failed' $(ECO2_MODEL_BUILD)/fault/status_counts.log
	@echo "status model fails without the wait for the first copy, as it must"

# The status model with count_request set whenever the core is idle in the
# wait, not only by a fresh request, must fail on the counts as well. Neither
# this nor the fault above is caught by the bench, whose clocks always land
# the copy before a chained read can see the difference.
eco2-model-fault-request: eco2-sources
	mkdir -p $(ECO2_MODEL_BUILD)/fault_request
	sed 's/^\(    next_count_request := count_wait & !raw\) & (count_request | cycle_request = cycle_seen);/\1;/' \
	  $(ECO2_SRC)/model/murphi/status_counts.m > $(ECO2_MODEL_BUILD)/fault_request/status_counts.m
	! cmp -s $(ECO2_SRC)/model/murphi/status_counts.m $(ECO2_MODEL_BUILD)/fault_request/status_counts.m
	rumur --threads 2 --deadlock-detection stuttering --output $(ECO2_MODEL_BUILD)/fault_request/status_counts.c \
	  $(ECO2_MODEL_BUILD)/fault_request/status_counts.m
	cc -O2 -mcx16 -std=c11 -o $(ECO2_MODEL_BUILD)/fault_request/status_counts \
	  $(ECO2_MODEL_BUILD)/fault_request/status_counts.c -lpthread
	! timeout 300 $(ECO2_MODEL_BUILD)/fault_request/status_counts > $(ECO2_MODEL_BUILD)/fault_request/status_counts.log 2>&1
	grep -q 'invariant "counts final when the host sees the end" failed' $(ECO2_MODEL_BUILD)/fault_request/status_counts.log
	@echo "status model fails with count_request set without a fresh request, as it must"
