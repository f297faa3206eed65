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

# Clock-pin slew, mean arrival and the clock power by part at one corner,
# from a stage database and its DEF, with estimated or extracted wires
ESTIMATE_DB     ?=
ESTIMATE_CORNER ?= typ_1p20V_25C
ESTIMATE_SPEF   ?= none
ESTIMATE_OUT    ?= build/tree/clock_estimate

.PHONY: clock-estimate

clock-estimate:
	@test -n "$(ESTIMATE_DB)" || { echo "clock-estimate: ESTIMATE_DB is not set"; exit 1; }
	@mkdir -p $(dir $(ESTIMATE_OUT))
	@ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_CORNER=$(ESTIMATE_CORNER) ESTIMATE_SPEF=$(ESTIMATE_SPEF) \
	  ESTIMATE_POWER=$(ESTIMATE_OUT).power.tsv \
	  $(PNR) -threads $(TREE_THREADS) -no_splash -exit scripts/clock_estimate.tcl \
	  > $(ESTIMATE_OUT).log 2>&1 && ! grep -q 'clock_estimate FAIL\|^Error' $(ESTIMATE_OUT).log || \
	  { grep 'FAIL\|ERROR\|^Error' $(ESTIMATE_OUT).log; exit 1; }
	@grep '^clock pins\|^registers' $(ESTIMATE_OUT).log | tee $(ESTIMATE_OUT).txt
	@python3 scripts/clock_power.py $(basename $(ESTIMATE_DB)).def $(ESTIMATE_OUT).power.tsv | tee -a $(ESTIMATE_OUT).txt
