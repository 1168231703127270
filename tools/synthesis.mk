# =============================================================================
# synthesis.mk : gatesyn synthesis and eqcheck equivalence targets
# =============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SYNTH_DIR       := build/synth
SYNTH_NETLIST   := $(SYNTH_DIR)/pandanus_rpi.v
SYNTH_SDC       := $(SYNTH_DIR)/pandanus_rpi.sdc
SYNTH_RTL       := $(sort $(wildcard rtl/*.sv))
SYNTH_FUNC_SDC  := constraints/pandanus_rpi.func.sdc
SYNTH_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries, slow corner
# -----------------------------------------------------------------------------

# LVT goes first: it sets the units and gives the flip-flops. The macros'
# Liberty is in ns, so it goes last.
SYNTH_CELL_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                     OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib \
                     SIMPLE_%_SS_nldm_211120.lib.gz
SYNTH_LIBS := $(foreach flavour,LVT SLVT, \
                $(addprefix $(SYNTH_LIB_DIR)/asap7sc7p5t_,$(subst %,$(flavour),$(SYNTH_CELL_GROUPS)))) \
              $(SYNTH_LIB_DIR)/fakeram_256x128.lib \
              $(SYNTH_LIB_DIR)/fakeram_256x64.lib \
              $(SYNTH_LIB_DIR)/fakeregfile_64x64.lib

export SYNTH_LIBS

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

.PHONY: synth eqcheck-synth equivalence

synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

$(SYNTH_NETLIST): tools/synth.tcl $(SYNTH_RTL) $(SYNTH_FUNC_SDC)
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_FUNC_SDC) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log

$(SYNTH_SDC): $(SYNTH_FUNC_SDC)
	mkdir -p $(SYNTH_DIR)
	cp $< $@

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with its inputs copied into in/. The scan outputs
# are taken off both designs, since the layout stitches the chains to them.
# The job gives an x of the reference no freedom: the netlist has to agree
# whatever value an x holds. The x findings of the reference are listed
# first. The select defaults of case and if chains show there as x constants
# and are harmless where no path reads them, which the proof decides.
# The rest of the project asks for 'equivalence' with EQUIVALENCE_NETLIST.
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_NETLIST     ?= $(EQUIVALENCE_NETLIST)
EQCHECK_DIR     := $(realpath build)/synth/eqcheck

eqcheck-synth: $(SYNTH_NETLIST)
	test -n "$(realpath build)"
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top pandanus_rpi $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/reference.findings -o $(EQCHECK_DIR)/in/reference.v $(SYNTH_RTL) \
	  > $(EQCHECK_DIR)/reference.log 2>&1 || { tail -n 30 $(EQCHECK_DIR)/reference.log; exit 1; }
	python3 tools/eqcheck/remove_port.py $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/netlist.v pandanus_rpi scan_out
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQCHECK_DIR)/in/reference.findings || true
	libraries=$$(printf "'%s', " $(SYNTH_LIBS)); \
	  sed -e "s|@LIBERTY_FILES@|$${libraries%, }|" tools/eqcheck/netlist.yaml.in > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml

equivalence: eqcheck-synth
