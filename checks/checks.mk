# ==============================================================================
# checks.mk : continuous integration and the project's own checks
# ==============================================================================

SIGNOFF_CONFIG := signoff/pandanus_rpi.toml
PLACED_DEF     := build/layout/placed.def
PLACED_NETLIST := build/layout/placed.v
FLOORPLAN_DEF  := build/layout/floorplan.def
FLOORPLAN_OPTIONS :=
CHECK_DIR      := build/checks

.PHONY: ci ci-release ci-eco1 ci-eco2 test-model signoff-function check-floorplan equivalence-placed signoff-early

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
	python3 checks/floorplan_check.py $(if $(FLOORPLAN_DEF),--floorplan $(FLOORPLAN_DEF)) $(FLOORPLAN_OPTIONS) $(PLACED_DEF)
	sh checks/floorplan_fault.sh $(PLACED_DEF) $(CHECK_DIR)/damaged.def

equivalence-placed: $(PLACED_DEF)
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(PLACED_NETLIST)

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The ECOs' sources, benches and early runs go beside the release's
# placement, so that CI stays under 20 minutes.
ci: test-model
	mkdir -p build
	rm -f build/ci-placed.rc
	$(MAKE) --no-print-directory eco1-sources eco2-sources grade-sources eco4-sources grade-eco2-sources
	$(MAKE) --no-print-directory ci-eco1 > build/ci-eco1.log 2>&1 & eco=$$!; \
	  $(MAKE) --no-print-directory ci-eco2 > build/ci-eco2.log 2>&1 & eco2=$$!; \
	  $(MAKE) --no-print-directory ci-grade > build/ci-grade.log 2>&1 & grade=$$!; \
	  $(MAKE) --no-print-directory ci-eco4 > build/ci-eco4.log 2>&1 & eco4=$$!; \
	  $(MAKE) --no-print-directory ci-grade-eco2 > build/ci-grade-eco2.log 2>&1 & grade_eco2=$$!; \
	  $(MAKE) --no-print-directory ci-release; release=$$?; \
	  test -e build/ci-placed.rc || echo 1 > build/ci-placed.rc; \
	  wait $$eco; eco_status=$$?; \
	  wait $$eco2; eco2_status=$$?; \
	  wait $$grade; grade_status=$$?; \
	  wait $$eco4; eco4_status=$$?; \
	  wait $$grade_eco2; grade_eco2_status=$$?; \
	  cat build/ci-eco1.log build/ci-eco2.log build/ci-grade.log build/ci-eco4.log build/ci-grade-eco2.log; \
	  test $$release = 0 && test $$eco_status = 0 && test $$eco2_status = 0 && test $$grade_status = 0 \
	    && test $$eco4_status = 0 && test $$grade_eco2_status = 0

ci-release: signoff-function
	$(MAKE) place; status=$$?; echo $$status > build/ci-placed.rc; exit $$status
	$(MAKE) check-floorplan
	$(MAKE) equivalence-placed
	$(MAKE) signoff-early

ci-eco1: eco1-test-model eco1-function eco1-early spares-lock spares-early

ci-eco2: eco2-lock eco2-test-model eco2-function eco2-early

# The grade's pins come from release 1.3's layout, which CI does not build.
# Release 1.0's placed DEF holds the same pins, byte for byte in its PINS
# section (run 018), and CI builds it, so the grade is placed in CI with its
# pins from there once ci-release has placed release 1.0: the floorplan
# check, the equivalence of the placed netlist and the early run then run on
# the grade's placed database. ci-release writes build/ci-placed.rc with the
# status of its placement.
CI_PIN_DEF := build/layout/placed.def

ci-grade: grade-lock grade-synth grade-function
	while [ ! -e build/ci-placed.rc ]; do sleep 10; done
	test "$$(cat build/ci-placed.rc)" = 0
	$(MAKE) --no-print-directory grade-place GRADE_PIN_DEF=$(CI_PIN_DEF) -o $(CI_PIN_DEF)
	$(MAKE) --no-print-directory grade-check-floorplan GRADE_FINAL_DEF=build/grade/layout/placed.def
	$(MAKE) --no-print-directory grade-equivalence
	$(MAKE) --no-print-directory grade-early-placed

# ------------------------------------------------------------------------------
# Targets on the final layout
# ------------------------------------------------------------------------------

.PHONY: power-full power-idle power-reports power-report-files power-reports-fault
.PHONY: check-targets check-targets-fault

POWER_CORES       ?= 4
POWER_CONFIG      := $(SIGNOFF_CONFIG)
POWER_LIMITS      := signoff/pandanus_rpi.limits.toml
POWER_FULL_RUN    := build/signoff/power_full
POWER_IDLE_RUN    := build/signoff/power_idle
POWER_FULL_REPORT := runs/power_full.txt
POWER_IDLE_REPORT := runs/power_idle.txt

# The idle workload: a run of the bench, or plusargs where the bench chains a
# second test onto its idle run.
POWER_IDLE_WORKLOAD ?= test=idle

power-full:
	signoff run $(POWER_CONFIG) --only power -j $(POWER_CORES) --out $(POWER_FULL_RUN)

power-idle:
	signoff run $(POWER_CONFIG) -D workload=$(POWER_IDLE_WORKLOAD) --only power -j $(POWER_CORES) --out $(POWER_IDLE_RUN)

# REPORT_LAYOUT names the run and commit that built build/layout, for the
# generated reports.
REPORT_LAYOUT ?= commit $(shell git rev-parse --short HEAD)

power-reports:
	$(MAKE) --no-print-directory power-full
	$(MAKE) --no-print-directory power-idle
	$(MAKE) --no-print-directory power-report-files

power-report-files:
	python3 checks/power_report.py --layout "$(REPORT_LAYOUT)" --limits $(POWER_LIMITS) \
	  --full $(POWER_FULL_RUN) --idle $(POWER_IDLE_RUN) \
	  --full-report $(POWER_FULL_REPORT) --idle-report $(POWER_IDLE_REPORT)

# A copy of the idle run without its sequential power figure must fail, and
# no report may be written.
POWER_FAULT_DIR := $(CHECK_DIR)/power_fault

power-reports-fault:
	rm -rf $(POWER_FAULT_DIR)
	mkdir -p $(POWER_FAULT_DIR)/idle
	for part in activity layout parasitics power; do \
	  ln -s $(abspath $(POWER_IDLE_RUN))/$$part $(POWER_FAULT_DIR)/idle/$$part; \
	done
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  del report["figures"]["sequential_power_mw"]; json.dump(report, open(sys.argv[2], "w"), indent=1)' \
	  $(POWER_IDLE_RUN)/report.json $(POWER_FAULT_DIR)/idle/report.json
	! python3 checks/power_report.py --layout "$(REPORT_LAYOUT)" --limits $(POWER_LIMITS) \
	  --full $(POWER_FULL_RUN) --idle $(POWER_FAULT_DIR)/idle \
	  --full-report $(POWER_FAULT_DIR)/power_full.txt --idle-report $(POWER_FAULT_DIR)/power_idle.txt \
	  > $(POWER_FAULT_DIR)/report.log
	grep -q "POWER REPORT FAIL .*no figure sequential_power_mw" $(POWER_FAULT_DIR)/report.log
	test ! -e $(POWER_FAULT_DIR)/power_full.txt -a ! -e $(POWER_FAULT_DIR)/power_idle.txt
	@echo "power report fails on the idle run without its sequential power figure, as it must"

TARGETS_REPORT     := build/layout/final.rpt
TARGETS_CLOCKS     := build/layout/final.clocks
TARGETS_POWER_FULL := $(POWER_FULL_RUN)/report.json
TARGETS_POWER_IDLE := $(POWER_IDLE_RUN)/report.json

check-targets:
	python3 checks/targets_check.py --report $(TARGETS_REPORT) --clocks $(TARGETS_CLOCKS) \
	  --power-full $(TARGETS_POWER_FULL) --power-idle $(TARGETS_POWER_IDLE)

# A clk_core insertion delay of 400 ps in a copy of the clock table must fail.
check-targets-fault:
	mkdir -p $(CHECK_DIR)
	sed -e 's/^\(clk_core  slow .*\) [0-9.]*$$/\1 400.0/' $(TARGETS_CLOCKS) > $(CHECK_DIR)/damaged.clocks
	! python3 checks/targets_check.py --no-power --report $(TARGETS_REPORT) --clocks $(CHECK_DIR)/damaged.clocks \
	  > $(CHECK_DIR)/damaged.clocks.log
	grep -q "clk_core insertion delay at slow *400.0 ps.*FAIL" $(CHECK_DIR)/damaged.clocks.log
	@echo "targets check fails on the damaged clock table, as it must"

# ------------------------------------------------------------------------------
# Scheduled macro clock offsets
# ------------------------------------------------------------------------------

.PHONY: offset-table check-offsets-fault

# Each mode and corner is timed in a session of its own on the repaired
# layout and its extraction, as sign-off times them.
OFFSET_DIR     := $(LAYOUT_DIR)/offsets
OFFSET_ODB     := $(LAYOUT_ECO)/6_final.odb
OFFSET_SPEF    := $(LAYOUT_DIR)/eco.spef
OFFSET_DOC     := doc/clock_offsets.rst
OFFSET_COMMAND := make offset-table
OFFSET_THREADS ?= 4
OFFSET_TIMING  := $(foreach mode,func shift,$(foreach corner,slow fast,$(OFFSET_DIR)/$(mode)_$(corner).tsv))
OFFSET_FAULT   := $(CHECK_DIR)/offsets_fault

# A session runs in the flow tree and variant whose results hold the database.
OFFSET_RESULTS := $(patsubst %/,%,$(dir $(abspath $(OFFSET_ODB))))
OFFSET_TREE    := WORK_HOME=$(firstword $(subst /results/, ,$(OFFSET_RESULTS))) FLOW_VARIANT=$(notdir $(OFFSET_RESULTS))

# Cycle-match loop of the staging banks, by instance name in the netlist
OFFSET_STAGING_BANKS     := u_replay_core.u_host_staging.u_host_bank.* u_replay_core.u_vector_staging.g_bank*
OFFSET_COMPARE_REGISTERS := u_replay_core.u_host_staging.match_result* u_replay_core.u_host_staging.log_error*
OFFSET_RELEASE_REGISTERS := u_replay_core.u_host_staging.match_result*
OFFSET_LOOP = OFFSET_STAGING_BANKS='$(OFFSET_STAGING_BANKS)' OFFSET_COMPARE_REGISTERS='$(OFFSET_COMPARE_REGISTERS)' \
  OFFSET_RELEASE_REGISTERS='$(OFFSET_RELEASE_REGISTERS)'

offset_session = $(LAYOUT_RUN)=offsets_$(1) RUN_SCRIPT=$(abspath flow/offset_timing.tcl) $(OFFSET_TREE) \
  NUM_CORES=$(OFFSET_THREADS) CORNERS=$(3) STAGE_ODB=$(notdir $(OFFSET_ODB)) \
  MODE_SDC=$(abspath constraints/pandanus_rpi.$(2).sdc) MODE_SPEF=$(abspath $(OFFSET_SPEF)) $(OFFSET_LOOP)

$(OFFSET_DIR)/%.tsv: $(OFFSET_ODB) $(OFFSET_SPEF) flow/offset_timing.tcl flow/clock_report.tcl \
    flow/config.mk constraints/pandanus_rpi.func.sdc constraints/pandanus_rpi.shift.sdc checks/checks.mk
	mkdir -p $(@D)
	$(call offset_session,$*,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*))) OFFSET_REPORT=$@ \
	  > $(OFFSET_DIR)/$*.log 2>&1 || { tail -n 20 $(OFFSET_DIR)/$*.log; exit 1; }

offset-table: $(OFFSET_TIMING)
	python3 checks/offset_table.py $(OFFSET_DIR) --doc $(OFFSET_DOC) --layout "$(REPORT_LAYOUT)" \
	  --command "$(OFFSET_COMMAND)"

# Three damaged copies of the timing must fail: one whose scheduled offset at
# SS is 20 ps larger, one whose fast function-mode session stops short and one
# that lost a macro clock pin. A session whose compare register pattern names
# no register must fail as well.
check-offsets-fault: $(OFFSET_TIMING)
	rm -rf $(OFFSET_FAULT)
	for damage in intended truncated pins; do \
	  mkdir -p $(OFFSET_FAULT)/$$damage && cp $(OFFSET_TIMING) $(OFFSET_FAULT)/$$damage/ || exit 1; \
	done
	awk -F '\t' -v OFS='\t' '$$1 == "intended" { $$2 += 20 } { print }' $(OFFSET_DIR)/func_slow.tsv \
	  > $(OFFSET_FAULT)/intended/func_slow.tsv
	head -n 1000 $(OFFSET_DIR)/func_fast.tsv > $(OFFSET_FAULT)/truncated/func_fast.tsv
	awk -F '\t' '!($$1 == "macro" && $$2 ~ /u_return_port.*\/rclk$$/ && !dropped++)' $(OFFSET_DIR)/func_slow.tsv \
	  > $(OFFSET_FAULT)/pins/func_slow.tsv
	for damage in intended truncated pins; do \
	  ! python3 checks/offset_table.py $(OFFSET_FAULT)/$$damage --doc $(OFFSET_FAULT)/$$damage/clock_offsets.rst \
	    > $(OFFSET_FAULT)/$$damage.log || exit 1; \
	done
	grep "^FAIL" $(OFFSET_FAULT)/intended.log
	grep "^FAIL  offset table: .*func_fast.tsv ends before its last record" $(OFFSET_FAULT)/truncated.log
	grep "^FAIL  macro clock pins in func at SS: 26" $(OFFSET_FAULT)/pins.log
	! $(MAKE) --no-print-directory OFFSET_DIR=$(abspath $(OFFSET_FAULT))/pattern \
	  OFFSET_COMPARE_REGISTERS='u_replay_core.u_host_staging.stamp_compare*' \
	  $(abspath $(OFFSET_FAULT))/pattern/func_slow.tsv > $(OFFSET_FAULT)/pattern.log 2>&1
	grep "pattern 'u_replay_core.u_host_staging.stamp_compare\*' matches no instance" $(OFFSET_FAULT)/pattern/func_slow.log
	@echo "offset check fails on every damaged copy and on the unmatched pattern, as it must"

# ------------------------------------------------------------------------------
# Gate-level scan shift and four-state reset
# ------------------------------------------------------------------------------

.PHONY: check-scan check-scan-fault check-reset-x check-reset-x-netlist check-reset-x-fault

CHECK_NETLIST     ?= build/layout/final.v
SCAN_CHAIN_REPORT ?= build/layout/orfs/reports/asap7/pandanus_rpi/base/scan_chains.txt
CELL_MODEL_DIR    := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_CELLS       := $(CHECK_DIR)/cells/asap7_cells.v
RESET_RTL         :=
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
	python3 checks/scan_shift.py prepare $(CHECK_NETLIST) $(SCAN_CHAIN_REPORT) $(CHECK_CELLS) $(CHECK_DIR)/scan $(SCAN_OPTIONS)
	$(SIMULATE) SIM_DIR=$(CHECK_DIR)/scan SIM_TOP=scan_shift_tb
	python3 checks/scan_shift.py judge $(CHECK_DIR)/scan

# Chain 3 with the scan inputs of two flops swapped must fail.
check-scan-fault: $(CHECK_CELLS)
	python3 checks/scan_shift.py damage $(CHECK_NETLIST) $(SCAN_CHAIN_REPORT) $(CHECK_DIR)/scan_fault/damaged.v
	python3 checks/scan_shift.py prepare $(CHECK_DIR)/scan_fault/damaged.v $(SCAN_CHAIN_REPORT) \
	  $(CHECK_CELLS) $(CHECK_DIR)/scan_fault $(SCAN_OPTIONS)
	$(SIMULATE) SIM_DIR=$(CHECK_DIR)/scan_fault SIM_TOP=scan_shift_tb
	python3 checks/scan_shift.py judge --expect-fail "chain 3 of" $(CHECK_DIR)/scan_fault

check-reset-x: $(CHECK_CELLS)
	python3 checks/reset_xcheck.py prepare $(CHECK_CELLS) $(CHECK_DIR)/reset_x$(if $(RESET_RTL), --rtl $(RESET_RTL))
	$(SIMULATE) SIM_DIR=$(CHECK_DIR)/reset_x SIM_TOP=reset_xcheck_tb
	python3 checks/reset_xcheck.py judge $(CHECK_DIR)/reset_x

check-reset-x-netlist: $(CHECK_CELLS)
	python3 checks/reset_xcheck.py prepare $(CHECK_CELLS) $(CHECK_DIR)/reset_x_netlist --netlist $(CHECK_NETLIST)
	$(SIMULATE) SIM_DIR=$(CHECK_DIR)/reset_x_netlist SIM_TOP=reset_xcheck_tb
	python3 checks/reset_xcheck.py judge $(CHECK_DIR)/reset_x_netlist

# A copy of the RTL whose inj_valid has no reset must fail on inj_valid.
check-reset-x-fault: $(CHECK_CELLS)
	python3 checks/reset_xcheck.py damage $(CHECK_DIR)/reset_x_fault/rtl$(if $(RESET_RTL), --source $(RESET_RTL))
	python3 checks/reset_xcheck.py prepare $(CHECK_CELLS) $(CHECK_DIR)/reset_x_fault \
	  --rtl $(CHECK_DIR)/reset_x_fault/rtl
	$(SIMULATE) SIM_DIR=$(CHECK_DIR)/reset_x_fault SIM_TOP=reset_xcheck_tb
	python3 checks/reset_xcheck.py judge --expect-fail "inj_valid is" $(CHECK_DIR)/reset_x_fault

# The level's bench with the pclk reset reaching clk_core one cycle late, as
# a synchronizer may take it: every bench test must pass (design review
# R-8). CROSSING_SRC names the level's patched tree.
CROSSING_SRC   :=
CROSSING_TESTS := workload idle seek host diverge errors disarm backpressure reset_alone \
  reset_all reset_sweep registers count_read count_reset pclk_reset_event core_reset_idle \
  apb_reset_access quiet_log top_window event_chain

.PHONY: check-crossing-late check-crossing-late-fault

check-crossing-late: $(CHECK_CELLS)
	test -n "$(CROSSING_SRC)"
	python3 checks/crossing_late.py prepare $(CHECK_CELLS) $(CROSSING_SRC) $(CHECK_DIR)/crossing_late $(CROSSING_TESTS)
	for test in $(CROSSING_TESTS); do \
	  $(SIMULATE) SIM_DIR=$(CHECK_DIR)/crossing_late/$$test SIM_TOP=pandanus_rpi_tb || exit 1; \
	done
	python3 checks/crossing_late.py judge $(CHECK_DIR)/crossing_late $(CROSSING_TESTS)

# The same with the older slot left out of the restore must fail event_chain.
check-crossing-late-fault: $(CHECK_CELLS)
	test -n "$(CROSSING_SRC)"
	python3 checks/crossing_late.py prepare --damage $(CHECK_CELLS) $(CROSSING_SRC) \
	  $(CHECK_DIR)/crossing_late_fault event_chain
	$(SIMULATE) SIM_DIR=$(CHECK_DIR)/crossing_late_fault/event_chain SIM_TOP=pandanus_rpi_tb
	python3 checks/crossing_late.py judge --expect-fail event_chain $(CHECK_DIR)/crossing_late_fault event_chain

# core_control alone with three events acknowledged close together and the
# pclk reset 1 to 50 cycles after the last: each event acknowledged in the
# 40 cycles before must be restored, and no other (specification, section
# 16). KEPT_RTL names the level's RTL.
KEPT_RTL :=

.PHONY: check-kept-slots check-kept-slots-fault

check-kept-slots:
	test -n "$(KEPT_RTL)"
	python3 checks/kept_slots.py prepare $(KEPT_RTL) $(CHECK_DIR)/kept_slots
	$(SIMULATE) SIM_DIR=$(CHECK_DIR)/kept_slots SIM_TOP=kept_slots_tb
	python3 checks/kept_slots.py judge $(CHECK_DIR)/kept_slots

# The same with the older slot merging the recent bits into its own must fail.
check-kept-slots-fault:
	test -n "$(KEPT_RTL)"
	python3 checks/kept_slots.py prepare --damage $(KEPT_RTL) $(CHECK_DIR)/kept_slots_fault
	$(SIMULATE) SIM_DIR=$(CHECK_DIR)/kept_slots_fault SIM_TOP=kept_slots_tb
	python3 checks/kept_slots.py judge --expect-fail $(CHECK_DIR)/kept_slots_fault

# ------------------------------------------------------------------------------
# Checks and views of the ECO 1 layout
# ------------------------------------------------------------------------------

# Each eco1- target below runs the target of the same name on the ECO 1
# layout, with outputs of its own beside that layout and in ECO1_CHECKS.
ECO1_FINAL_DEF     ?= build/eco1/layout/final.def
ECO1_FINAL_NETLIST ?= build/eco1/layout/final.v
ECO1_FINAL_SPEF    ?= build/eco1/layout/final.spef
ECO1_FINAL_CLOCKS  ?= build/eco1/layout/final.clocks
ECO1_FINAL_REPORT  ?= build/eco1/layout/final.rpt
ECO1_FINAL_GDS     ?= build/eco1/layout/final.gds
ECO1_FINAL_CHAINS  ?= build/eco1/layout/scan_chains.txt
ECO1_FINAL_ODB     ?= build/eco1/layout/orfs/results/asap7/pandanus_rpi/eco1/6_final.odb
ECO1_RTL           ?= build/eco1/src/rtl

ECO1_VIEWS         ?= build/eco1/layout/views
ECO1_OFFSETS       ?= build/eco1/layout/offsets
ECO1_CHECKS        ?= build/eco1/checks
ECO1_POWER_FULL    ?= build/signoff/eco1_power_full
ECO1_POWER_IDLE    ?= build/signoff/eco1_power_idle
ECO1_TARGETS_POWER ?= $(ECO1_POWER_FULL)/report.json
ECO1_REPORT_LAYOUT ?= ECO 1 at commit $(shell git rev-parse --short HEAD)

ECO1_SETTINGS = CHECK_DIR=$(ECO1_CHECKS) REPORT_LAYOUT='$(ECO1_REPORT_LAYOUT)' \
  PLACED_DEF=$(ECO1_FINAL_DEF) FLOORPLAN_DEF= \
  VIEW_DIR=$(abspath $(ECO1_VIEWS)) VIEW_DEF=$(abspath $(ECO1_FINAL_DEF)) VIEW_SPEF=$(abspath $(ECO1_FINAL_SPEF)) \
  VIEW_NETLIST=$(abspath $(ECO1_FINAL_NETLIST)) VIEW_GDS=$(abspath $(ECO1_FINAL_GDS)) \
  POWER_CONFIG=signoff/pandanus_rpi_eco1.toml POWER_LIMITS=signoff/pandanus_rpi_eco1.limits.toml \
  POWER_FULL_RUN=$(ECO1_POWER_FULL) POWER_IDLE_RUN=$(ECO1_POWER_IDLE) \
  POWER_FULL_REPORT=runs/eco1_power_full.txt POWER_IDLE_REPORT=runs/eco1_power_idle.txt \
  TARGETS_REPORT=$(ECO1_FINAL_REPORT) TARGETS_CLOCKS=$(ECO1_FINAL_CLOCKS) \
  TARGETS_POWER_FULL=$(ECO1_TARGETS_POWER) TARGETS_POWER_IDLE=$(ECO1_POWER_IDLE)/report.json \
  OFFSET_DIR=$(abspath $(ECO1_OFFSETS)) OFFSET_ODB=$(abspath $(ECO1_FINAL_ODB)) OFFSET_SPEF=$(abspath $(ECO1_FINAL_SPEF)) \
  OFFSET_DOC=doc/clock_offsets_eco1.rst OFFSET_COMMAND='make eco1-offset-table' \
  CHECK_NETLIST=$(ECO1_FINAL_NETLIST) SCAN_CHAIN_REPORT=$(ECO1_FINAL_CHAINS) RESET_RTL=$(ECO1_RTL)

ECO1_CHECK_TARGETS := views check-views-sdc check-views-sdc-fault \
  power-full power-idle power-reports power-report-files power-reports-fault \
  offset-table check-offsets-fault check-floorplan \
  check-scan check-scan-fault check-reset-x check-reset-x-netlist check-reset-x-fault \
  check-targets check-targets-fault

.PHONY: $(addprefix eco1-,$(ECO1_CHECK_TARGETS))

$(addprefix eco1-,$(ECO1_CHECK_TARGETS)):
	$(MAKE) --no-print-directory $(patsubst eco1-%,%,$@) $(ECO1_SETTINGS)

eco1-check-reset-x eco1-check-reset-x-fault: eco1-sources

# ------------------------------------------------------------------------------
# Checks and views of the spare-cell layout
# ------------------------------------------------------------------------------

# Each spares- target below runs the target of the same name on release 1.2.
# Reset X on the RTL is left to ECO 1, whose RTL release 1.2 shares.
SPARES_FINAL_NETLIST ?= build/spares/layout/final.v
SPARES_FINAL_SPEF    ?= build/spares/layout/final.spef
SPARES_FINAL_CLOCKS  ?= build/spares/layout/final.clocks
SPARES_FINAL_REPORT  ?= build/spares/layout/final.rpt
SPARES_FINAL_GDS     ?= build/spares/layout/final.gds
SPARES_FINAL_ODB     ?= build/spares/layout/orfs/results/asap7/pandanus_rpi/spares/6_final.odb

SPARES_VIEWS         ?= build/spares/layout/views
SPARES_OFFSETS       ?= build/spares/layout/offsets
SPARES_POWER_FULL    ?= build/signoff/spares_power_full
SPARES_POWER_IDLE    ?= build/signoff/spares_power_idle
SPARES_TARGETS_POWER ?= $(SPARES_POWER_FULL)/report.json
SPARES_REPORT_LAYOUT ?= release 1.2 at commit $(shell git rev-parse --short HEAD)

SPARE_FLOPS := spare_c[0-9]{2}r[0-9]{2}[a-z]?_flop_[0-9]+

SPARES_SETTINGS = CHECK_DIR=$(SPARES_CHECKS) REPORT_LAYOUT='$(SPARES_REPORT_LAYOUT)' \
  PLACED_DEF=$(SPARES_FINAL_DEF) FLOORPLAN_DEF= \
  FLOORPLAN_OPTIONS="--spare-flops '$(SPARE_FLOPS)'" SCAN_OPTIONS="--spare-flops '$(SPARE_FLOPS)'" \
  VIEW_DIR=$(abspath $(SPARES_VIEWS)) VIEW_DEF=$(abspath $(SPARES_FINAL_DEF)) VIEW_SPEF=$(abspath $(SPARES_FINAL_SPEF)) \
  VIEW_NETLIST=$(abspath $(SPARES_FINAL_NETLIST)) VIEW_GDS=$(abspath $(SPARES_FINAL_GDS)) \
  POWER_CONFIG=signoff/pandanus_rpi_spares.toml POWER_LIMITS=signoff/pandanus_rpi_spares.limits.toml \
  POWER_FULL_RUN=$(SPARES_POWER_FULL) POWER_IDLE_RUN=$(SPARES_POWER_IDLE) \
  POWER_FULL_REPORT=runs/spares_power_full.txt POWER_IDLE_REPORT=runs/spares_power_idle.txt \
  TARGETS_REPORT=$(SPARES_FINAL_REPORT) TARGETS_CLOCKS=$(SPARES_FINAL_CLOCKS) \
  TARGETS_POWER_FULL=$(SPARES_TARGETS_POWER) TARGETS_POWER_IDLE=$(SPARES_POWER_IDLE)/report.json \
  OFFSET_DIR=$(abspath $(SPARES_OFFSETS)) OFFSET_ODB=$(abspath $(SPARES_FINAL_ODB)) OFFSET_SPEF=$(abspath $(SPARES_FINAL_SPEF)) \
  OFFSET_DOC=doc/clock_offsets_spares.rst OFFSET_COMMAND='make spares-offset-table' \
  CHECK_NETLIST=$(SPARES_FINAL_NETLIST) SCAN_CHAIN_REPORT=$(ECO1_FINAL_CHAINS) RESET_RTL=$(ECO1_RTL)

SPARES_CHECK_TARGETS := views check-views-sdc check-views-sdc-fault \
  power-full power-idle power-reports power-report-files power-reports-fault \
  offset-table check-offsets-fault check-floorplan \
  check-scan check-scan-fault check-reset-x-netlist check-reset-x-fault \
  check-targets check-targets-fault

.PHONY: $(addprefix spares-,$(SPARES_CHECK_TARGETS)) spares-lock spares-early

$(addprefix spares-,$(SPARES_CHECK_TARGETS)):
	$(MAKE) --no-print-directory $(patsubst spares-%,%,$@) $(SPARES_SETTINGS)

spares-check-reset-x-fault: eco1-sources

# The spare level is not placed in CI. Its constraints are those of ECO 1,
# held against the synthesized netlist of the patched RTL.
spares-lock:
	signoff run signoff/pandanus_rpi_spares.toml --only lock --out build/signoff/spares_lock

spares-early: $(ECO1_NETLIST)
	signoff run signoff/pandanus_rpi_spares.toml --early $(ECO1_NETLIST) --out build/signoff/spares_early

# ------------------------------------------------------------------------------
# Spare finder
# ------------------------------------------------------------------------------

SPARES_FINAL_DEF ?= build/spares/layout/final.def
SPARES_MAX_REACH ?= 25
SPARES_CHECKS    ?= build/spares/checks
SPARES_DAMAGED   := $(SPARES_CHECKS)/spare_damaged.def
SPARE_FINDER      = python3 checks/spare_finder.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef

.PHONY: spares-reach spares-finder-fault

spares-reach:
	mkdir -p $(SPARES_CHECKS)
	$(SPARE_FINDER) --reach --max-reach $(SPARES_MAX_REACH) --json $(SPARES_CHECKS)/reach.json $(SPARES_FINAL_DEF)

# The first cluster's nand2_0 input A is moved onto the tie-low net of another
# cluster. The damage is checked before the finder runs, so that a sed that
# matched nothing cannot pass.
spares-finder-fault:
	mkdir -p $(SPARES_CHECKS)
	cluster=$$(sed -n 's/^ *- \(spare_c[0-9][0-9]r[0-9][0-9][a-z]*\)_nand2_0 .*/\1/p' $(SPARES_FINAL_DEF) | head -n 1); \
	other=$$(sed -n 's/^ *- \(spare_c[0-9][0-9]r[0-9][0-9][a-z]*\)_lo .*/\1/p' $(SPARES_FINAL_DEF) | grep -v -x "$$cluster" | head -n 1); \
	test -n "$$cluster" && test -n "$$other" || { echo "$(SPARES_FINAL_DEF) holds fewer than two spare clusters"; exit 1; }; \
	connection="( $${cluster}_nand2_0 A )"; \
	sed -e "s/ $$connection//" -e "s/^\( *- $${other}_lo\) /\1 $$connection /" $(SPARES_FINAL_DEF) > $(SPARES_DAMAGED); \
	! cmp -s $(SPARES_FINAL_DEF) $(SPARES_DAMAGED) && \
	test "$$(grep -c -F "$$connection" $(SPARES_DAMAGED))" = 1 && \
	grep -q "^ *- $${other}_lo $$connection" $(SPARES_DAMAGED) || { echo "damaged copy of $(SPARES_FINAL_DEF) is wrong"; exit 1; }; \
	echo "spare_finder: $${cluster}_nand2_0 input A is on $${other}_lo, not on a tie net of $${cluster}" \
	  > $(SPARES_CHECKS)/spare_damaged.expected
	! $(SPARE_FINDER) --reach $(SPARES_DAMAGED) > $(SPARES_CHECKS)/spare_damaged.log 2>&1
	cat $(SPARES_CHECKS)/spare_damaged.log
	grep -q -x -F -f $(SPARES_CHECKS)/spare_damaged.expected $(SPARES_CHECKS)/spare_damaged.log
	@echo "spare finder fails on the damaged layout, as it must"

SPARES_FLOP_DAMAGED := $(SPARES_CHECKS)/spare_flop_damaged.def

.PHONY: spares-flop-reach spares-flop-reach-fault

# The finder fails when a clock has flops but no unused spare flop.
spares-flop-reach:
	mkdir -p $(SPARES_CHECKS)
	$(SPARE_FINDER) --flop-reach --json $(SPARES_CHECKS)/flop_reach.json $(SPARES_FINAL_DEF)

# The first cluster's flop_0 CLK is moved off its clock leaf onto the
# cluster's own tie-low net, which traces to no clock port.
spares-flop-reach-fault:
	mkdir -p $(SPARES_CHECKS)
	cluster=$$(sed -n 's/^ *- \(spare_c[0-9][0-9]r[0-9][0-9][a-z]*\)_flop_0 .*/\1/p' $(SPARES_FINAL_DEF) | head -n 1); \
	test -n "$$cluster" || { echo "$(SPARES_FINAL_DEF) holds no spare flop"; exit 1; }; \
	connection="( $${cluster}_flop_0 CLK )"; \
	sed -e "s/ $$connection//" -e "s/^\( *- $${cluster}_lo\) /\1 $$connection /" $(SPARES_FINAL_DEF) > $(SPARES_FLOP_DAMAGED); \
	! cmp -s $(SPARES_FINAL_DEF) $(SPARES_FLOP_DAMAGED) && \
	test "$$(grep -c -F "$$connection" $(SPARES_FLOP_DAMAGED))" = 1 && \
	grep -q "^ *- $${cluster}_lo $$connection" $(SPARES_FLOP_DAMAGED) || { echo "damaged copy of $(SPARES_FINAL_DEF) is wrong"; exit 1; }; \
	echo "spare_finder: $${cluster}_flop_0 CLK on $${cluster}_lo does not trace to a clock port ($${cluster}_lo is driven by $${cluster}_tielo, a TIELOx1_ASAP7_75t_L)" \
	  > $(SPARES_CHECKS)/spare_flop_damaged.expected
	! $(SPARE_FINDER) --flop-reach $(SPARES_FLOP_DAMAGED) > $(SPARES_CHECKS)/spare_flop_damaged.log 2>&1
	cat $(SPARES_CHECKS)/spare_flop_damaged.log
	grep -q -x -F -f $(SPARES_CHECKS)/spare_flop_damaged.expected $(SPARES_CHECKS)/spare_flop_damaged.log
	@echo "spare finder fails on the damaged flop clock, as it must"

# ------------------------------------------------------------------------------
# Checks and views of the ECO 2 layout
# ------------------------------------------------------------------------------

# Each eco2- target below runs the target of the same name on release 1.3.
ECO2_FINAL_DEF     ?= build/eco2/layout/final.def
ECO2_FINAL_NETLIST ?= build/eco2/layout/final.v
ECO2_FINAL_SPEF    ?= build/eco2/layout/final.spef
ECO2_FINAL_CLOCKS  ?= build/eco2/layout/final.clocks
ECO2_FINAL_REPORT  ?= build/eco2/layout/final.rpt
ECO2_FINAL_GDS     ?= build/eco2/layout/final.gds
ECO2_FINAL_CHAINS  ?= build/eco2/layout/scan_chains.txt
ECO2_FINAL_USED    ?= build/eco2/layout/used_spares.txt
ECO2_FINAL_ODB     ?= build/eco2/layout/orfs/results/asap7/pandanus_rpi/eco2/6_final.odb

ECO2_VIEWS         ?= build/eco2/layout/views
ECO2_OFFSETS       ?= build/eco2/layout/offsets
ECO2_CHECKS        ?= build/eco2/checks
ECO2_POWER_FULL    ?= build/signoff/eco2_power_full
ECO2_POWER_IDLE    ?= build/signoff/eco2_power_idle
ECO2_TARGETS_POWER ?= $(ECO2_POWER_FULL)/report.json
ECO2_REPORT_LAYOUT ?= release 1.3 at commit $(shell git rev-parse --short HEAD)

ECO2_SETTINGS = CHECK_DIR=$(ECO2_CHECKS) REPORT_LAYOUT='$(ECO2_REPORT_LAYOUT)' \
  PLACED_DEF=$(ECO2_FINAL_DEF) FLOORPLAN_DEF= \
  FLOORPLAN_OPTIONS="--spare-flops '$(SPARE_FLOPS)'" SCAN_OPTIONS="--spare-flops '$(SPARE_FLOPS)'" \
  VIEW_DIR=$(abspath $(ECO2_VIEWS)) VIEW_DEF=$(abspath $(ECO2_FINAL_DEF)) VIEW_SPEF=$(abspath $(ECO2_FINAL_SPEF)) \
  VIEW_NETLIST=$(abspath $(ECO2_FINAL_NETLIST)) VIEW_GDS=$(abspath $(ECO2_FINAL_GDS)) \
  POWER_CONFIG=signoff/pandanus_rpi_eco2.toml POWER_LIMITS=signoff/pandanus_rpi_eco2.limits.toml \
  POWER_FULL_RUN=$(ECO2_POWER_FULL) POWER_IDLE_RUN=$(ECO2_POWER_IDLE) \
  POWER_FULL_REPORT=runs/eco2_power_full.txt POWER_IDLE_REPORT=runs/eco2_power_idle.txt \
  TARGETS_REPORT=$(ECO2_FINAL_REPORT) TARGETS_CLOCKS=$(ECO2_FINAL_CLOCKS) \
  TARGETS_POWER_FULL=$(ECO2_TARGETS_POWER) TARGETS_POWER_IDLE=$(ECO2_POWER_IDLE)/report.json \
  OFFSET_DIR=$(abspath $(ECO2_OFFSETS)) OFFSET_ODB=$(abspath $(ECO2_FINAL_ODB)) OFFSET_SPEF=$(abspath $(ECO2_FINAL_SPEF)) \
  OFFSET_DOC=doc/clock_offsets_eco2.rst OFFSET_COMMAND='make eco2-offset-table' \
  CHECK_NETLIST=$(ECO2_FINAL_NETLIST) SCAN_CHAIN_REPORT=$(ECO2_FINAL_CHAINS) RESET_RTL=$(ECO2_RTL)

ECO2_CHECK_TARGETS := views check-views-sdc check-views-sdc-fault \
  power-full power-idle power-reports power-report-files power-reports-fault \
  offset-table check-offsets-fault check-floorplan \
  check-scan check-scan-fault check-reset-x check-reset-x-netlist check-reset-x-fault \
  check-targets check-targets-fault

.PHONY: $(addprefix eco2-,$(ECO2_CHECK_TARGETS)) eco2-spares eco2-spares-fault

$(addprefix eco2-,$(ECO2_CHECK_TARGETS)):
	$(MAKE) --no-print-directory $(patsubst eco2-%,%,$@) $(ECO2_SETTINGS)

eco2-check-reset-x eco2-check-reset-x-fault: eco2-sources

# The spare finder on release 1.3: every spare that the mapping chose is seen
# as used and no unused input is off its tie nets, and the reach of the
# unused spares and spare flops is measured.
eco2-spares:
	mkdir -p $(ECO2_CHECKS)
	$(SPARE_FINDER) --reach --json $(ECO2_CHECKS)/reach.json $(ECO2_FINAL_DEF)
	used=$$(python3 -c "import json, sys; print(sum(e['used'] for e in json.load(open(sys.argv[1]))['spares'].values()))" \
	  $(ECO2_CHECKS)/reach.json); \
	mapped=$$(grep -c . $(ECO2_FINAL_USED)); \
	test "$$used" = "$$mapped" || { echo "spare finder sees $$used spares used, the mapping chose $$mapped"; exit 1; }
	$(SPARE_FINDER) --flop-reach --json $(ECO2_CHECKS)/flop_reach.json $(ECO2_FINAL_DEF)

eco2-spares-fault:
	$(MAKE) --no-print-directory spares-finder-fault SPARES_FINAL_DEF=$(ECO2_FINAL_DEF) SPARES_CHECKS=$(ECO2_CHECKS)

# ------------------------------------------------------------------------------
# Checks and views of the 1,200 MHz grade
# ------------------------------------------------------------------------------

# Each grade- target below runs the target of the same name on the grade's
# final layout, the routed layout with its spare clusters, with the grade's
# period and settings.
GRADE_FINAL_DEF     ?= $(GRADE_DIR)/spares/final.def
GRADE_FINAL_NETLIST ?= $(GRADE_DIR)/spares/final.v
GRADE_FINAL_SPEF    ?= $(GRADE_DIR)/spares/final.spef
GRADE_FINAL_CLOCKS  ?= $(GRADE_DIR)/spares/final.clocks
GRADE_FINAL_REPORT  ?= $(GRADE_DIR)/spares/final.rpt
GRADE_FINAL_GDS     ?= $(GRADE_DIR)/spares/final.gds
GRADE_FINAL_ODB     ?= $(GRADE_DIR)/spares/orfs/results/asap7/pandanus_rpi/spares/6_final.odb
GRADE_FINAL_CHAINS  ?= $(GRADE_DIR)/layout/orfs/reports/asap7/pandanus_rpi/base/scan_chains.txt

GRADE_VIEWS         ?= $(GRADE_DIR)/spares/views
GRADE_OFFSETS       ?= $(GRADE_DIR)/spares/offsets
GRADE_CHECKS        ?= $(GRADE_DIR)/checks
GRADE_POWER_FULL    ?= build/signoff/$(GRADE_NAME)_power_full
GRADE_POWER_IDLE    ?= build/signoff/$(GRADE_NAME)_power_idle
GRADE_OFFSET_DOC    ?= doc/clock_offsets_1200.rst
GRADE_MAKE_PREFIX   ?= grade-
GRADE_TITLE         ?= the 1,200 MHz grade
GRADE_SDC_CORNERS   ?=
GRADE_IDLE_WORKLOAD ?= test=idle
GRADE_TARGETS_POWER ?= $(GRADE_POWER_FULL)/report.json
GRADE_REPORT_LAYOUT ?= $(GRADE_TITLE) at commit $(shell git rev-parse --short HEAD)

GRADE_SETTINGS = CHECK_DIR=$(GRADE_CHECKS) REPORT_LAYOUT='$(GRADE_REPORT_LAYOUT)' \
  CLK_CORE_PERIOD=$(GRADE_PERIOD) LAYOUT_CONFIG=flow/config_1200.mk \
  PLACED_DEF=$(GRADE_FINAL_DEF) FLOORPLAN_DEF= \
  FLOORPLAN_OPTIONS="--config flow/config_1200.mk --spare-flops '$(SPARE_FLOPS)'" SCAN_OPTIONS="--spare-flops '$(SPARE_FLOPS)'" \
  VIEW_DIR=$(abspath $(GRADE_VIEWS)) VIEW_DEF=$(abspath $(GRADE_FINAL_DEF)) VIEW_SPEF=$(abspath $(GRADE_FINAL_SPEF)) \
  VIEW_NETLIST=$(abspath $(GRADE_FINAL_NETLIST)) VIEW_GDS=$(abspath $(GRADE_FINAL_GDS)) \
  VIEW_SDC_CORNERS='$(GRADE_SDC_CORNERS)' POWER_IDLE_WORKLOAD=$(GRADE_IDLE_WORKLOAD) \
  POWER_CONFIG=$(GRADE_CONFIG) POWER_LIMITS=$(GRADE_LIMITS) \
  POWER_FULL_RUN=$(GRADE_POWER_FULL) POWER_IDLE_RUN=$(GRADE_POWER_IDLE) \
  POWER_FULL_REPORT=runs/$(GRADE_NAME)_power_full.txt POWER_IDLE_REPORT=runs/$(GRADE_NAME)_power_idle.txt \
  TARGETS_REPORT=$(GRADE_FINAL_REPORT) TARGETS_CLOCKS=$(GRADE_FINAL_CLOCKS) \
  TARGETS_POWER_FULL=$(GRADE_TARGETS_POWER) TARGETS_POWER_IDLE=$(GRADE_POWER_IDLE)/report.json \
  OFFSET_DIR=$(abspath $(GRADE_OFFSETS)) OFFSET_ODB=$(abspath $(GRADE_FINAL_ODB)) OFFSET_SPEF=$(abspath $(GRADE_FINAL_SPEF)) \
  OFFSET_DOC=$(GRADE_OFFSET_DOC) OFFSET_COMMAND='make $(GRADE_MAKE_PREFIX)offset-table' \
  CHECK_NETLIST=$(GRADE_FINAL_NETLIST) SCAN_CHAIN_REPORT=$(GRADE_FINAL_CHAINS) RESET_RTL=$(GRADE_RTL)

GRADE_CHECK_TARGETS := views check-views-sdc check-views-sdc-fault \
  power-full power-idle power-reports power-report-files power-reports-fault \
  offset-table check-offsets-fault check-floorplan \
  check-scan check-scan-fault check-reset-x check-reset-x-netlist check-reset-x-fault \
  check-targets check-targets-fault

.PHONY: $(addprefix grade-,$(GRADE_CHECK_TARGETS)) grade-spares-reach grade-spares-finder-fault \
  grade-spares-flop-reach grade-spares-flop-reach-fault

$(addprefix grade-,$(GRADE_CHECK_TARGETS)):
	$(MAKE) --no-print-directory $(patsubst grade-%,%,$@) $(GRADE_SETTINGS)

grade-check-reset-x grade-check-reset-x-fault: grade-sources

# Spare reach and spare flop reach of the grade, and their fault twins
grade-spares-reach grade-spares-finder-fault grade-spares-flop-reach grade-spares-flop-reach-fault:
	$(MAKE) --no-print-directory $(patsubst grade-%,%,$@) SPARES_FINAL_DEF=$(GRADE_FINAL_DEF) SPARES_CHECKS=$(GRADE_CHECKS)

# ------------------------------------------------------------------------------
# Full sign-off from a clean build
# ------------------------------------------------------------------------------

.PHONY: signoff

signoff:
	checks/signoff.sh
