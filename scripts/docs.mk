# ============================================================================
# docs.mk   Generated tables of the integration notes
# ============================================================================

TABLES_DEF           ?= build/release/final.def
TABLES_SIGNOFF       ?= build/signoff/release
TABLES_CHECKS        ?= build/checks-release
TABLES_MBIST_SIGNOFF ?= build/signoff/mbist_power
TABLES_MBIST_CHECKS  ?= build/checks-release-mbist
TABLES_OUTPUT        ?= doc/integration_tables.rst

.PHONY: integration-tables

# ----------------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------------

integration-tables:
	python3 scripts/integration_tables.py --def $(TABLES_DEF) --signoff $(TABLES_SIGNOFF) \
	  --checks $(TABLES_CHECKS) --mbist-signoff $(TABLES_MBIST_SIGNOFF) \
	  --mbist-checks $(TABLES_MBIST_CHECKS) --output $(TABLES_OUTPUT)
