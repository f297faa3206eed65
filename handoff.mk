# ============================================================================
# handoff.mk   Views for chip integration
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_DIR     ?= build/handoff
HANDOFF_CORNERS  = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEF_DIR ?= $(SIGNOFF_OUT)/fws/parasitics

# GDS, abstract, Liberty a corner, netlist, extracted parasitics and the
# constraints of every mode; the parasitics are sign-off's own extraction
handoff: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/sdc
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(FLOW_DIR)/final.odb \
	  HANDOFF_SPEF=$(HANDOFF_SPEF_DIR)/$$corner.spef \
	  timeout 1800 $(PNR) -threads $(FLOW_THREADS) -no_splash -exit flow/handoff.tcl \
	    > $(HANDOFF_DIR)/$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$$corner.log; exit 1; }; \
	  test -f $(HANDOFF_SPEF_DIR)/$$corner.spef || { echo "no sign-off parasitics for $$corner"; exit 1; }; \
	  cp $(HANDOFF_SPEF_DIR)/$$corner.spef $(HANDOFF_DIR)/fws_top_$$corner.spef; \
	done
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/fws_top.gds
	cp $(FLOW_DIR)/final.v $(HANDOFF_DIR)/fws_top.v
	cp constraints/*.sdc $(HANDOFF_DIR)/sdc/
	ls -l $(HANDOFF_DIR)
