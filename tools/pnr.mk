# ============================================================================
# pnr.mk   Place-and-route tool and its command line
# ============================================================================

PNR         ?= laypnr
PNR_TIMEOUT ?= 7200

# $(call pnr_stage,STAGE,SCRIPT): one stage in a fresh session, with its log
# beside its database; a failed stage leaves no database behind
define pnr_stage
	@rm -f $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def
	@echo "stage $(1)"
	@timeout $(PNR_TIMEOUT) $(PNR) -threads $(FLOW_THREADS) -no_splash -exit \
	  -log $(FLOW_DIR)/$(1).log $(2) > /dev/null 2>&1 || \
	  { grep -h "FLOW-FAIL\|ERROR" $(FLOW_DIR)/$(1).log | head -40; \
	    rm -f $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def; exit 1; }
endef

# $(call pnr_script,LOG,SCRIPT,SETTINGS): a script in a fresh session with
# its log, the settings (NAME=VALUE ...) before it; a failure shows the
# script's errors
define pnr_script
	@$(3) timeout $(PNR_TIMEOUT) $(PNR) -threads $(FLOW_THREADS) -no_splash -exit \
	  -log $(1) $(2) > /dev/null 2>&1 || \
	  { grep -h "FLOW-FAIL\|ERROR" $(1) | head -40; exit 1; }
endef
