# ============================================================================
# ci.mk   Checks run on every landing
# ============================================================================

CI_JOBS ?= 6
CI_OUT  ?= build/signoff/ci

.PHONY: ci ci-function ci-units ci-layout check-floorplan-bad

# The three groups are independent, so `make -j3 ci` runs them side by side
ci: ci-function ci-units ci-layout

# ----------------------------------------------------------------------------
# Function: lock, design description, testbench, coverage and mutants
# ----------------------------------------------------------------------------

# The configuration of the current release, whose design file sets the
# bench's clock period
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	  -j $(CI_JOBS) --out $(CI_OUT)/function

# ----------------------------------------------------------------------------
# Model tests, unit tests, the four-state check, and the own checks and the
# fill and the Activ budget on bad inputs
# ----------------------------------------------------------------------------

ci-units:
	python3 -m pytest -q tests
	$(MAKE) --no-print-directory test-units unit-page-table-two-state unit-page-table-mutant unit-page-table-offer-mutants unit-ports-mutant xcheck checks-selftest fill-selftest activ-selftest FILL_WORK=build/ci/fill

# ----------------------------------------------------------------------------
# Layout through global placement, its checks, equivalence and early sign-off
# ----------------------------------------------------------------------------

ci-layout: ci-flow
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad $(FLOW_DIR)/6_1_global.v
	$(MAKE) --no-print-directory equivalence NETLIST=$(FLOW_DIR)/6_1_global.v
	$(MAKE) --no-print-directory early

# The placed netlist, for the equivalence check
$(FLOW_DIR)/6_1_global.v: $(FLOW_DIR)/6_1_global.odb
	NETLIST_DEF=$(FLOW_DIR)/6_1_global.def NETLIST_OUT=$@ \
	  openroad -no_splash -exit scripts/def_netlist.tcl > $(FLOW_DIR)/6_1_global_netlist.log 2>&1

# The floorplan check must fail on a copy with one bank turned by 90 degrees,
# and on one whose outline is 10% wider than the setting
BAD_DEF   = $(FLOW_DIR)/bad/6_1_global_turned.def
WIDE_DEF  = $(FLOW_DIR)/bad/6_1_global_wide.def

check-floorplan-bad: $(FLOW_DIR)/6_1_global.odb
	mkdir -p $(dir $(BAD_DEF))
	sed -e '0,/RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( \([0-9]*\) \([0-9]*\) ) N ;/s//RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( \1 \2 ) E ;/' \
	  $(FLOW_DIR)/6_1_global.def > $(BAD_DEF)
	! cmp -s $(FLOW_DIR)/6_1_global.def $(BAD_DEF)
	if $(PYTHON_OR) scripts/check_floorplan.py $(BAD_DEF) > $(BAD_DEF).log 2>&1; then \
	  echo "the floorplan check passed a turned bank"; exit 1; \
	else \
	  grep -m3 "FAIL" $(BAD_DEF).log; \
	fi
	awk '/^DIEAREA/ { $$7 = int($$7 * 1.1) } { print }' $(FLOW_DIR)/6_1_global.def > $(WIDE_DEF)
	! cmp -s $(FLOW_DIR)/6_1_global.def $(WIDE_DEF)
	if $(PYTHON_OR) scripts/check_floorplan.py $(WIDE_DEF) > $(WIDE_DEF).log 2>&1; then \
	  echo "the floorplan check passed a wider outline"; exit 1; \
	else \
	  grep -m3 "FAIL" $(WIDE_DEF).log; \
	fi
