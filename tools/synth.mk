# ============================================================================
# synth.mk   Synthesis and equivalence check targets
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

SYNTH_DIR     ?= build/synth
SYNTH_THREADS ?= 8
SYNTH_PKG     ?= rtl/fws_pkg.sv
SYNTH_SDC     ?= constraints/fws_synth.sdc

KIT_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB   := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_LIBS := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
TECH_LEFS  := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
              $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# The source list is the one in design.json; SYNTH_PKG replaces the package
# for trial sizes
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_RTL   := $(patsubst rtl/fws_pkg.sv,$(SYNTH_PKG),$(RTL_FILES))
SYNTH_KEYED := $(SYNTH_RTL) $(wildcard constraints/*.sdc) tools/synth.tcl \
               $(CELL_LIB) $(MACRO_LIBS) $(TECH_LEFS)

.PHONY: synth eqcheck FORCE

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The key changes only with the content of the inputs, so a checkout or a
# touched file does not start a new synthesis
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ gatesyn --version; echo FWS_CLK_PERIOD=$(FWS_CLK_PERIOD); sha256sum $(SYNTH_KEYED); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/fws_top.v: $(SYNTH_DIR)/inputs.sha256
	timeout 3600 gatesyn --run-record $(SYNTH_DIR)/synth.run.json \
	  tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_SDC) $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/fws_top.v

# ----------------------------------------------------------------------------
# Equivalence check
# ----------------------------------------------------------------------------

# NETLIST is any flat netlist of fws_top: the synthesized one, or the last
# one of the layout flow with its scan chains stitched. The check runs in the
# real folder, since it refuses paths through links, with its inputs one
# folder below.
NETLIST ?= $(SYNTH_DIR)/fws_top.v
EQ_DIR  ?= $(SYNTH_DIR)/eqcheck

# The tool-neutral name that other make files use
equivalence: eqcheck

eqcheck: $(SYNTH_DIR)/fws_top.v $(NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top fws_top $(addprefix --lib ,$(CELL_LIB) $(MACRO_LIBS)) \
	  --remove-port scan_out -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings \
	  $(SYNTH_RTL) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_ports.py $(NETLIST) $(EQ_DIR)/in/net.v fws_top scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e 's|@CELL_LIB@|$(CELL_LIB)|' $(foreach lib,$(MACRO_LIBS),-e 's|@MACRO_LIB@|$(lib)|') \
	  -e 's|@THREADS@|$(SYNTH_THREADS)|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && timeout 2400 eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log || tail -20 run.log; exit $$status
