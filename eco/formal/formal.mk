# ==============================================================================
# formal.mk : proof of the ECO 1 window counts
# ==============================================================================

ECO1_FORMAL     := build/eco1/formal
ECO1_FORMAL_SBY := eco/formal/window_counts.sby

.PHONY: eco1-proof eco1-proof-fault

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
