# ==============================================================================
# formal.mk : proofs of the ECO 1 window counts and mutant 112
# ==============================================================================

ECO1_FORMAL     := build/eco1/formal
ECO1_FORMAL_SBY := eco/formal/window_counts.sby

.PHONY: eco1-proof eco1-proof-fault eco1-proof-fault-tag

eco1-proof: $(ECO1_SRC)/.stamp
	mkdir -p $(ECO1_FORMAL)
	sby -f -d $(ECO1_FORMAL)/prove $(ECO1_FORMAL_SBY) prove
	grep -q 'DONE (PASS' $(ECO1_FORMAL)/prove/logfile.txt

# The fault counts a mismatch without the checked condition, so a pulse of
# count_diverged arrives alone and pulse_order must fail in the base case.
eco1-proof-fault: $(ECO1_SRC)/.stamp
	mkdir -p $(ECO1_FORMAL)/fault
	sed 's/count_diverged <= compared & (/count_diverged <= (/' \
	  $(ECO1_SRC)/rtl/divergence_check.sv > $(ECO1_FORMAL)/fault/divergence_check.sv
	! cmp -s $(ECO1_SRC)/rtl/divergence_check.sv $(ECO1_FORMAL)/fault/divergence_check.sv
	! sby -f -d $(ECO1_FORMAL)/fault_run $(ECO1_FORMAL_SBY) fault
	grep -q 'DONE (FAIL' $(ECO1_FORMAL)/fault_run/logfile.txt
	grep -q 'Assert failed in divergence_check: .*pulse_order' $(ECO1_FORMAL)/fault_run/logfile.txt

# The fault counts a mismatch against a row of another window, dropping the
# tag compare from the diverged count, so diverged_pulse must fail. A compare
# needs 2,048 return beats after reset, far beyond the base case, so the
# failure is shown by the induction step and sby ends unknown. Its start
# state, a compare read of a stale row with differing values, is what a
# replay of more than 256 windows reaches.
eco1-proof-fault-tag: $(ECO1_SRC)/.stamp
	mkdir -p $(ECO1_FORMAL)/fault_tag
	sed 's/count_diverged <= compared & (/count_diverged <= compare_read \& logged_valid \& ~aborted \& (/' \
	  $(ECO1_SRC)/rtl/divergence_check.sv > $(ECO1_FORMAL)/fault_tag/divergence_check.sv
	! cmp -s $(ECO1_SRC)/rtl/divergence_check.sv $(ECO1_FORMAL)/fault_tag/divergence_check.sv
	! sby -f -d $(ECO1_FORMAL)/fault_tag_run $(ECO1_FORMAL_SBY) fault_tag
	grep -q 'DONE (UNKNOWN' $(ECO1_FORMAL)/fault_tag_run/logfile.txt
	grep -q 'induction: .*Assert failed in divergence_check: .*diverged_pulse' $(ECO1_FORMAL)/fault_tag_run/logfile.txt

# ------------------------------------------------------------------------------
# Mutant 112
# ------------------------------------------------------------------------------

M112_FORMAL := build/m112
M112_SBY    := eco/formal/mutant112.sby
M112_MUTANT := $(M112_FORMAL)/src/vector_staging_mutant.sv

.PHONY: m112-proof m112-proof-fault

# The mutant holds write_now at 1 in the chip enable of bank 4 only, as the
# sign-off command's mutant check drew it in release 1.0.
$(M112_MUTANT): rtl/vector_staging.sv eco/formal/formal.mk
	mkdir -p $(@D)
	sed -e 's/^module vector_staging (/module vector_staging_mutant (/' \
	  -e "s/assign write_here = write_now &/assign write_here = ((b == 4) ? 1'b1 : write_now) \&/" \
	  rtl/vector_staging.sv > $@.part
	grep -q "^module vector_staging_mutant (" $@.part
	grep -q "write_here = ((b == 4) ? 1'b1 : write_now) &" $@.part
	mv $@.part $@

m112-proof: $(M112_MUTANT)
	sby -f -d $(M112_FORMAL)/staging $(M112_SBY) staging
	grep -q 'DONE (PASS' $(M112_FORMAL)/staging/logfile.txt
	sby -f -d $(M112_FORMAL)/ring $(M112_SBY) ring
	grep -q 'DONE (PASS' $(M112_FORMAL)/ring/logfile.txt

# The staging fault sends every write of the mutant's bank 4 to the next row,
# so a landed row differs. The ring fault reads one slot ahead of the release
# cycle, which has not always landed.
m112-proof-fault: $(M112_MUTANT)
	mkdir -p $(M112_FORMAL)/fault
	sed "s/: pending_slot\[8:1\]),/: pending_slot[8:1] ^ 8'(b == 4)),/" \
	  $(M112_MUTANT) > $(M112_FORMAL)/fault/vector_staging_mutant.sv
	! cmp -s $(M112_MUTANT) $(M112_FORMAL)/fault/vector_staging_mutant.sv
	! sby -f -d $(M112_FORMAL)/staging_fault_run $(M112_SBY) staging_fault
	grep -q 'DONE (FAIL' $(M112_FORMAL)/staging_fault_run/logfile.txt
	grep -q 'Assert failed in mutant112_staging: .*row_equal' $(M112_FORMAL)/staging_fault_run/logfile.txt
	sed 's/assign read_slot  = release_cycle\[8:0\];/assign read_slot  = release_cycle[8:0] + 9'"'"'d1;/' \
	  rtl/release_control.sv > $(M112_FORMAL)/fault/release_control.sv
	! cmp -s rtl/release_control.sv $(M112_FORMAL)/fault/release_control.sv
	! sby -f -d $(M112_FORMAL)/ring_fault_run $(M112_SBY) ring_fault
	grep -q 'DONE (FAIL' $(M112_FORMAL)/ring_fault_run/logfile.txt
	grep -q 'Assert failed in mutant112_ring: read_landed' $(M112_FORMAL)/ring_fault_run/logfile.txt
