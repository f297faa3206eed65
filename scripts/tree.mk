# ============================================================================
# tree.mk   Core clock tree by level
# ============================================================================

TREE_DB      ?=
TREE_SPEF    ?= none
TREE_OUT     ?= build/tree/clock_tree_levels.txt
TREE_WORK    ?= $(dir $(TREE_OUT))
TREE_THREADS ?= 4

.PHONY: clock-tree-levels

# The report runs from the "layout" line on; the full log stays beside it
clock-tree-levels:
	@test -n "$(TREE_DB)" || { echo "clock-tree-levels: TREE_DB is not set"; exit 1; }
	@mkdir -p $(TREE_WORK) $(dir $(TREE_OUT))
	@TREE_DB=$(TREE_DB) TREE_SPEF=$(TREE_SPEF) TREE_WORK=$(TREE_WORK) \
	  $(PNR) -threads $(TREE_THREADS) -no_splash -exit scripts/clock_tree_levels.tcl \
	  > $(TREE_OUT).log 2>&1 && ! grep -q '^clock_tree_levels FAIL' $(TREE_OUT).log || \
	  { grep '^clock_tree_levels FAIL\|ERROR' $(TREE_OUT).log; exit 1; }
	@sed -n '/^layout /,$$p' $(TREE_OUT).log > $(TREE_OUT)
	@echo "clock tree of $(TREE_DB): $(TREE_OUT)"
