# ============================================================================
# ci.mk   Checks run on every landing
# ============================================================================

CI_JOBS ?= 6
CI_OUT  ?= build/signoff/ci

.PHONY: ci ci-function ci-units ci-layout

# The three groups are independent, so `make -j3 ci` runs them side by side
ci: ci-function ci-units ci-layout

# ----------------------------------------------------------------------------
# Function: lock, design description, testbench and mutants
# ----------------------------------------------------------------------------

ci-function:
	signoff run signoff/fws.toml --only lock,design,bench,mutants \
	  -j $(CI_JOBS) --out $(CI_OUT)/function

# ----------------------------------------------------------------------------
# Model tests, unit tests and the four-state check
# ----------------------------------------------------------------------------

ci-units:
	python3 -m pytest -q tests
	$(MAKE) --no-print-directory test-units xcheck

# ----------------------------------------------------------------------------
# Layout through global placement, its checks, equivalence and early sign-off
# ----------------------------------------------------------------------------

ci-layout: ci-flow
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory eqcheck NETLIST=$(FLOW_DIR)/6_1_global.v
	$(MAKE) --no-print-directory early
