# ==============================================================================
# checks.mk : continuous integration and the project's own checks
# ==============================================================================

SIGNOFF_CONFIG := signoff/pandanus_rpi.toml
PLACED_DEF     := build/layout/placed.def
PLACED_NETLIST := build/layout/placed.v

.PHONY: ci test-model signoff-function check-floorplan equivalence-placed signoff-early

# ------------------------------------------------------------------------------
# Reference model and cases
# ------------------------------------------------------------------------------

test-model:
	python3 -m pytest -q -p no:cacheprovider model/
	python3 model/make_cases.py --check

# ------------------------------------------------------------------------------
# Sign-off of the sources
# ------------------------------------------------------------------------------

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

check-floorplan: $(PLACED_DEF)
	python3 checks/floorplan_check.py --floorplan build/layout/floorplan.def $(PLACED_DEF)
	sh checks/floorplan_fault.sh $(PLACED_DEF) build/checks/damaged.def

equivalence-placed: $(PLACED_DEF)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(PLACED_NETLIST)

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci: test-model signoff-function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) equivalence-placed
	$(MAKE) signoff-early

# ------------------------------------------------------------------------------
# Targets on the final layout
# ------------------------------------------------------------------------------

.PHONY: power-full power-idle check-targets check-targets-fault

power-full:
	signoff run $(SIGNOFF_CONFIG) --only power --out build/signoff/power_full

power-idle:
	signoff run $(SIGNOFF_CONFIG) -D workload=test=idle --only power --out build/signoff/power_idle

check-targets:
	python3 checks/targets_check.py

# A clk_core insertion delay of 400 ps in a copy of the clock table must fail.
check-targets-fault:
	mkdir -p build/checks
	sed -e 's/^\(clk_core  slow .*\) [0-9.]*$$/\1 400.0/' build/layout/final.clocks > build/checks/damaged.clocks
	! python3 checks/targets_check.py --no-power --clocks build/checks/damaged.clocks > build/checks/damaged.clocks.log
	grep -q "clk_core insertion delay at slow *400.0 ps.*FAIL" build/checks/damaged.clocks.log
	@echo "targets check fails on the damaged clock table, as it must"

# ------------------------------------------------------------------------------
# Gate-level scan shift and four-state reset
# ------------------------------------------------------------------------------

.PHONY: check-scan check-scan-fault check-reset-x check-reset-x-netlist check-reset-x-fault

CHECK_NETLIST     ?= build/layout/final.v
SCAN_CHAIN_REPORT ?= build/layout/orfs/reports/asap7/pandanus_rpi/base/scan_chains.txt
CELL_MODEL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS       := build/checks/cells/asap7_cells.v
SIMULATE           = $(MAKE) --no-print-directory -f tools/simulation.mk simulate

# The kit models the RVT cells alone. A copy is renamed for each flavour that
# the design uses, with the shared UDPs kept once.
$(CHECK_CELLS):
	mkdir -p $(@D)
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CELL_MODEL_DIR)/asap7sc7p5t_*.v > $@.part
	sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/^primitive/,/^endprimitive/d' \
	  $(CELL_MODEL_DIR)/asap7sc7p5t_*.v >> $@.part
	mv $@.part $@

check-scan: $(CHECK_CELLS)
	python3 checks/scan_shift.py prepare $(CHECK_NETLIST) $(SCAN_CHAIN_REPORT) $(CHECK_CELLS) build/checks/scan
	$(SIMULATE) SIM_DIR=build/checks/scan SIM_TOP=scan_shift_tb
	python3 checks/scan_shift.py judge build/checks/scan

# Chain 3 with the scan inputs of two flops swapped must fail.
check-scan-fault: $(CHECK_CELLS)
	python3 checks/scan_shift.py damage $(CHECK_NETLIST) $(SCAN_CHAIN_REPORT) build/checks/scan_fault/damaged.v
	python3 checks/scan_shift.py prepare build/checks/scan_fault/damaged.v $(SCAN_CHAIN_REPORT) \
	  $(CHECK_CELLS) build/checks/scan_fault
	$(SIMULATE) SIM_DIR=build/checks/scan_fault SIM_TOP=scan_shift_tb
	python3 checks/scan_shift.py judge --expect-fail "chain 3 of" build/checks/scan_fault

check-reset-x: $(CHECK_CELLS)
	python3 checks/reset_xcheck.py prepare $(CHECK_CELLS) build/checks/reset_x
	$(SIMULATE) SIM_DIR=build/checks/reset_x SIM_TOP=reset_xcheck_tb
	python3 checks/reset_xcheck.py judge build/checks/reset_x

check-reset-x-netlist: $(CHECK_CELLS)
	python3 checks/reset_xcheck.py prepare $(CHECK_CELLS) build/checks/reset_x_netlist --netlist $(CHECK_NETLIST)
	$(SIMULATE) SIM_DIR=build/checks/reset_x_netlist SIM_TOP=reset_xcheck_tb
	python3 checks/reset_xcheck.py judge build/checks/reset_x_netlist

# A copy of the RTL whose inj_valid has no reset must fail on inj_valid.
check-reset-x-fault: $(CHECK_CELLS)
	python3 checks/reset_xcheck.py damage build/checks/reset_x_fault/rtl
	python3 checks/reset_xcheck.py prepare $(CHECK_CELLS) build/checks/reset_x_fault \
	  --rtl build/checks/reset_x_fault/rtl
	$(SIMULATE) SIM_DIR=build/checks/reset_x_fault SIM_TOP=reset_xcheck_tb
	python3 checks/reset_xcheck.py judge --expect-fail "inj_valid is" build/checks/reset_x_fault

# ------------------------------------------------------------------------------
# Full sign-off from a clean build
# ------------------------------------------------------------------------------

.PHONY: signoff

signoff:
	checks/signoff.sh
