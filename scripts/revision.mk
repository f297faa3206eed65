# ============================================================================
# revision.mk   Metal-only revision change and its checks
# ============================================================================

REVISION_DIR     ?= build/revision
REVISION_FILLED  ?= $(FILLED_DIR)
REVISION_SIGNOFF ?= build/signoff-revision
REVISION_THREADS ?= 4
REVISION_CONFIG  := signoff/fws_1_4_revision.toml
REVISION_BENCH   := $(REVISION_DIR)/bench
REVISION_PYTHON  := $(or $(PYTHON_EXE),python3)

# ID and IDCODE of the changed copy
REVISION_ID     := 46575303
REVISION_IDCODE := 3F5A5001

.PHONY: revision-test revision-frozen revision-lvs revision-bench revision-bench-unchanged

# ----------------------------------------------------------------------------
# Change and GDS
# ----------------------------------------------------------------------------

# The start layout is named by its absolute path, so that make takes it as
# it stands and never starts the layout flow from here
REVISION_START := $(abspath $(FLOW_DIR)/10_1_fill.odb)

$(REVISION_START):
	@echo "FAIL: no routed and filled layout at $@"
	@exit 1

$(REVISION_DIR)/final.odb: $(REVISION_START) scripts/revision_change.tcl
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/final.def $(@D)/final.v
	@test -f $(REVISION_FILLED)/final.def -a -f $(REVISION_FILLED)/final.v \
	  -a -f $(REVISION_FILLED)/start_filled.gds || \
	  { echo "FAIL: $(REVISION_FILLED) lacks the filled layout's DEF, netlist or start GDS"; exit 1; }
	@REVISION_DIR=$(@D) FLOW_THREADS=$(REVISION_THREADS) timeout $(PNR_TIMEOUT) \
	  $(PNR) -threads $(REVISION_THREADS) -no_splash -exit -log $(@D)/revision_change.log \
	  scripts/revision_change.tcl > /dev/null 2>&1; status=$$?; \
	  grep -h "^moved net\|^fill:\|^cells:\|^antenna violations\|^router check\|^rule check\|^FAIL" $(@D)/revision_change.log; \
	  if [ $$status -ne 0 ] || ! grep -qx "revision_change PASS" $(@D)/revision_change.log; then \
	    grep -h "ERROR" $(@D)/revision_change.log | head -20; \
	    echo "revision_change FAIL (exit $$status)"; rm -f $@; exit 1; \
	  fi
	@echo "revision_change PASS"

$(REVISION_DIR)/final.gds: $(REVISION_DIR)/final.odb scripts/merge_gds.py
	$(REVISION_PYTHON) scripts/merge_gds.py $(REVISION_DIR)/final.def $@ \
	  --front-fill $(REVISION_FILLED)/start_filled.gds || { rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

REVISION_VARS = -D layout=$(REVISION_FILLED) -D revision=$(REVISION_DIR) \
                -D netlist=$(patsubst %/,%,$(dir $(FLOW_NETLIST)))

revision-frozen: $(REVISION_DIR)/final.odb
	signoff run $(REVISION_CONFIG) $(REVISION_VARS) --only frozen --out $(REVISION_SIGNOFF)-frozen

revision-lvs: $(REVISION_DIR)/final.gds
	signoff run $(REVISION_CONFIG) $(REVISION_VARS) --only lvs --out $(REVISION_SIGNOFF)-lvs

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# The changed netlist must read the new values
revision-bench: $(REVISION_DIR)/final.odb
	@mkdir -p $(REVISION_BENCH)
	@$(call revision_sim,$(REVISION_BENCH)/changed.log,$(REVISION_DIR)/final.v,+id=$(REVISION_ID) +idcode=$(REVISION_IDCODE)); \
	  status=$$?; \
	  grep -h "read .*expected" $(REVISION_BENCH)/changed.log; \
	  if [ $$status -eq 0 ] && grep -qx "REVISION PASS" $(REVISION_BENCH)/changed.log; then \
	    echo "revision-bench: the changed netlist reads ID $(REVISION_ID) and IDCODE $(REVISION_IDCODE)"; \
	  else \
	    echo "revision-bench FAIL on the changed netlist (exit $$status)"; exit 1; \
	  fi

# The unchanged netlist must fail on both fields, to show that the bench
# tells the two apart
revision-bench-unchanged:
	@mkdir -p $(REVISION_BENCH)
	@$(call revision_sim,$(REVISION_BENCH)/unchanged.log,$(REVISION_FILLED)/final.v,+id=$(REVISION_ID) +idcode=$(REVISION_IDCODE)); \
	  status=$$?; \
	  grep -h "read .*expected" $(REVISION_BENCH)/unchanged.log; \
	  if [ $$status -ne 0 ] && grep -qi "ID reads .*expected $(REVISION_ID)" $(REVISION_BENCH)/unchanged.log \
	     && grep -qi "IDCODE reads .*expected $(REVISION_IDCODE)" $(REVISION_BENCH)/unchanged.log; then \
	    echo "revision-bench-unchanged: the unchanged netlist fails as it should (exit $$status)"; \
	  else \
	    echo "revision-bench-unchanged FAIL: the unchanged netlist should fail on both fields (exit $$status)"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Whole test
# ----------------------------------------------------------------------------

# Every part runs even when an earlier one fails
revision-test: $(REVISION_DIR)/final.gds
	@status=0; failed=; \
	for part in revision-frozen revision-lvs revision-bench revision-bench-unchanged; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$part || { status=1; failed="$$failed $$part"; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "revision-test PASS"; else echo "revision-test FAIL:$$failed"; fi; \
	exit $$status
