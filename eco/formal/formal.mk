# ==============================================================================
# formal.mk : proof of the ECO 1 window counts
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
