# ============================================================================
# fill.mk   Metal and Activ fill of the hand-off GDS
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and folders
# ----------------------------------------------------------------------------

# Another layout is filled by naming it, as in
#   make fill FILL_IN=build/release-1.0/final.gds FILL_OUT=build/fill-work/fws_top_filled.gds
FILL_IN      ?= build/release/final.gds
FILL_WORK    ?= build/fill-work
FILL_OUT     ?= $(FILL_WORK)/fws_top_filled.gds
FILL_KEEPOUT ?= $(FUSE_KEEPOUT)
FILL_MACROS  ?= RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
FILL_PYTHON  ?= $(or $(PYTHON_EXE),python3)
FILL_TIMEOUT ?= 7200

# Kit fill runs at once; the script's own process, which cuts the tiles
# while they run, takes a fourth core
FILL_JOBS    ?= 3

FILL_RUN = timeout $(FILL_TIMEOUT) $(FILL_PYTHON) scripts/fill_gds.py
GAPS_RUN = timeout $(FILL_TIMEOUT) $(FILL_PYTHON) scripts/fill_gaps.py

# The kit's density window (800 um) at the die's south-west corner, which
# the keep-out takes 55% of, is filled ahead of the kit's fill
FILL_FIRST   ?= 0 0 800 800

.PHONY: fill fill-selftest gaps-selftest

# ----------------------------------------------------------------------------
# Filled GDS
# ----------------------------------------------------------------------------

# Three steps: the own fill of the south-west window, the kit's fill over
# the whole die, the own fill of the gaps that the kit's fill leaves. A GDS
# that fails a check is kept beside the output for a look, never in its place.
FILL_ARGS = --keepout "$(FILL_KEEPOUT)" $(addprefix --macro ,$(FILL_MACROS))

fill:
	@[ -n "$(FILL_KEEPOUT)" ] || { echo "fill: no keep-out, FUSE_KEEPOUT is not set"; exit 1; }
	@mkdir -p $(FILL_WORK)
	@rm -f $(FILL_OUT) $(FILL_OUT).failed
	@$(GAPS_RUN) $(FILL_IN) $(FILL_WORK)/first_filled.gds $(FILL_ARGS) --first "$(FILL_FIRST)" --jobs 8 \
	  > $(FILL_WORK)/fill_first.log 2>&1 || { cat $(FILL_WORK)/fill_first.log; echo "fill: FAIL in the first step"; exit 1; }
	@tail -n 1 $(FILL_WORK)/fill_first.log
	@$(FILL_RUN) $(FILL_WORK)/first_filled.gds $(FILL_WORK)/kit_filled.gds $(FILL_ARGS) \
	  --work $(FILL_WORK)/run --jobs $(FILL_JOBS) > $(FILL_WORK)/fill.log 2>&1; status=$$?; \
	grep -v '^kit fill tile' $(FILL_WORK)/fill.log; \
	if [ $$status -ne 0 ] || ! grep -q '^fill_gds PASS' $(FILL_WORK)/fill.log; then \
	  echo "fill: FAIL in the kit's fill (exit $$status), see $(FILL_WORK)/fill.log"; exit 1; fi
	@$(GAPS_RUN) $(FILL_WORK)/kit_filled.gds $(FILL_OUT) $(FILL_ARGS) --jobs 8 \
	  > $(FILL_WORK)/fill_gaps.log 2>&1; status=$$?; cat $(FILL_WORK)/fill_gaps.log; \
	if [ $$status -eq 0 ] && grep -q '^fill_gaps PASS' $(FILL_WORK)/fill_gaps.log; then exit 0; fi; \
	[ -f $(FILL_OUT) ] && mv $(FILL_OUT) $(FILL_OUT).failed; \
	echo "fill: FAIL in the gap fill (exit $$status), see $(FILL_WORK)/fill_gaps.log"; exit 1

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Small dies with a Metal3 wire: one as it should be, one with a stale
# Metal3 filler square inside the keep-out, and one under a TopMetal2 plate
# that leaves no room for TopMetal2 fill. Each shape is LAYER/DATATYPE/x0,y0,x1,y1.
FILL_CASES = $(FILL_WORK)/selftest
FILL_CASE  = $(FILL_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); \
  top = layout.create_cell("fill_case"); \
  top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 120, 100).to_itype(layout.dbu)); \
  [top.shapes(layout.layer(int(spec.split("/")[0]), int(spec.split("/")[1]))).insert( \
    db.DBox(*(float(value) for value in spec.split("/")[2].split(","))).to_itype(layout.dbu)) \
   for spec in sys.argv[2:]]; \
  layout.write(sys.argv[1])'
FILL_CASE_RUN = $(FILL_RUN) --keepout "0 0 30 30" --jobs 2

fill-selftest:
	rm -rf $(FILL_CASES)
	mkdir -p $(FILL_CASES)
	$(FILL_CASE) $(FILL_CASES)/good.gds 30/0/40,40,80,41
	$(FILL_CASE) $(FILL_CASES)/keepout.gds 30/0/40,40,80,41 30/22/10,10,12,12
	$(FILL_CASE) $(FILL_CASES)/covered.gds 30/0/40,40,80,41 134/0/0,0,120,100
	$(FILL_CASE_RUN) --work $(FILL_CASES)/good $(FILL_CASES)/good.gds $(FILL_CASES)/good_filled.gds \
	  > $(FILL_CASES)/good.log 2>&1 || { cat $(FILL_CASES)/good.log; exit 1; }
	grep -m1 '^fill_gds PASS' $(FILL_CASES)/good.log
	if $(FILL_CASE_RUN) --work $(FILL_CASES)/keepout $(FILL_CASES)/keepout.gds $(FILL_CASES)/keepout_filled.gds \
	  > $(FILL_CASES)/keepout.log 2>&1; then echo "the fill check passed fill in the keep-out"; exit 1; fi
	grep -m1 '^FAIL: Metal3 fill (30/22) has 1 shapes in the keep-out' $(FILL_CASES)/keepout.log
	if $(FILL_CASE_RUN) --work $(FILL_CASES)/covered $(FILL_CASES)/covered.gds $(FILL_CASES)/covered_filled.gds \
	  > $(FILL_CASES)/covered.log 2>&1; then echo "the fill check passed a layer without fill"; exit 1; fi
	grep -m1 '^FAIL: no fill on TopMetal2' $(FILL_CASES)/covered.log
	@echo "fill-selftest: the script fails on fill in the keep-out and on a layer left without fill, as it should"
	$(MAKE) --no-print-directory gaps-selftest

# The gap fill on small dies that the kit's fill has filled: one as it
# should be, one with a stale Metal3 filler square in the keep-out, one with
# a filler square 0.3 um from a Metal3 wire, one that the kit's fill has
# not run on, and one with a filler square off the 5 nm grid
GAPS_KIT = 8/22/100,90,101,91 10/22/100,90,101,91 30/22/100,90,101,91 50/22/100,90,101,91 \
           67/22/100,90,101,91 1/22/100,80,103.4,83.4
GAPS_CASE_RUN = $(GAPS_RUN) --keepout "0 0 30 30" --jobs 2

gaps-selftest:
	rm -rf $(FILL_CASES)/gaps
	mkdir -p $(FILL_CASES)/gaps
	$(FILL_CASE) $(FILL_CASES)/gaps/good.gds 30/0/40,40,80,41 $(GAPS_KIT)
	$(FILL_CASE) $(FILL_CASES)/gaps/keepout.gds 30/0/40,40,80,41 $(GAPS_KIT) 30/22/10,10,12,12
	$(FILL_CASE) $(FILL_CASES)/gaps/near.gds 30/0/40,40,80,41 $(GAPS_KIT) 30/22/50,41.3,52,43.3
	$(FILL_CASE) $(FILL_CASES)/gaps/unfilled.gds 30/0/40,40,80,41
	$(FILL_CASE) $(FILL_CASES)/gaps/offgrid.gds 30/0/40,40,80,41 $(GAPS_KIT) 30/22/50.002,60,52.002,62
	$(GAPS_CASE_RUN) $(FILL_CASES)/gaps/good.gds $(FILL_CASES)/gaps/good_filled.gds \
	  > $(FILL_CASES)/gaps/good.log 2>&1 || { cat $(FILL_CASES)/gaps/good.log; exit 1; }
	grep -m1 '^fill_gaps PASS' $(FILL_CASES)/gaps/good.log
	for case in keepout near unfilled offgrid; do \
	  if $(GAPS_CASE_RUN) $(FILL_CASES)/gaps/$$case.gds $(FILL_CASES)/gaps/$${case}_filled.gds \
	    > $(FILL_CASES)/gaps/$$case.log 2>&1; then echo "the gap fill passed the bad input $$case"; exit 1; fi; \
	done
	grep -m1 '^FAIL: Metal3 fill (30/22) lies in the keep-out' $(FILL_CASES)/gaps/keepout.log
	grep -m1 '^FAIL: Metal3 fill has 1 places closer than 0.42 um to drawn Metal3' $(FILL_CASES)/gaps/near.log
	grep -m1 "^FAIL: no kit fill on Metal1 (8/22): run the kit's fill first" $(FILL_CASES)/gaps/unfilled.log
	grep -m1 '^FAIL: Metal3 fill has [0-9]* corners off the 5 nm grid' $(FILL_CASES)/gaps/offgrid.log
	@echo "gaps-selftest: the gap fill fails on fill in the keep-out, fill near a wire, a layout without the kit's fill and fill off the grid, as it should"

# ----------------------------------------------------------------------------
# Activ budget
# ----------------------------------------------------------------------------

# Where the filled layout's Activ lies (keep-out, memories, rest of the
# die), what the kit's Activ density minimums would ask of the rest, and how
# much the filler and decap sites hold. It explains the density figures of
# the sign-off run and judges nothing. Another layout is read by naming it,
# as in make activ-budget ACTIV_GDS=build/release/final.gds
KIT_CELLS_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KIT_DRC_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json
ACTIV_GDS    ?= build/release/final.gds
ACTIV_OUT    ?= $(dir $(ACTIV_GDS))activ_budget.txt
ACTIV_RUN     = timeout $(FILL_TIMEOUT) $(FILL_PYTHON) scripts/activ_budget.py \
                --cells $(KIT_CELLS_GDS) --rules $(KIT_DRC_RULES)

.PHONY: activ-budget activ-selftest

activ-budget:
	@[ -n "$(FILL_KEEPOUT)" ] || { echo "activ-budget: no keep-out, FUSE_KEEPOUT is not set"; exit 1; }
	$(ACTIV_RUN) $(ACTIV_GDS) --keepout "$(FILL_KEEPOUT)" $(addprefix --macro ,$(FILL_MACROS)) \
	  > $(ACTIV_OUT).new 2>&1; status=$$?; cat $(ACTIV_OUT).new; \
	if [ $$status -eq 0 ] && tail -n 1 $(ACTIV_OUT).new | grep -q '^activ_budget done'; then \
	  mv $(ACTIV_OUT).new $(ACTIV_OUT); else echo "activ-budget: FAIL, see $(ACTIV_OUT).new"; exit 1; fi

# A small layout as it should be, and three bad inputs: a keep-out that
# reaches outside the die, no filler cell and no Activ
ACTIV_CASES = $(FILL_WORK)/activ
ACTIV_CASE  = $(FILL_PYTHON) scripts/activ_budget_case.py

activ-selftest:
	rm -rf $(ACTIV_CASES)
	mkdir -p $(ACTIV_CASES)
	$(ACTIV_CASE) $(ACTIV_CASES)/good.gds
	$(ACTIV_CASE) $(ACTIV_CASES)/no_filler.gds no-filler
	$(ACTIV_CASE) $(ACTIV_CASES)/no_activ.gds no-activ
	$(ACTIV_RUN) $(ACTIV_CASES)/good.gds --keepout "0 0 30 30" --macro MEM > $(ACTIV_CASES)/good.log 2>&1 || \
	  { cat $(ACTIV_CASES)/good.log; exit 1; }
	grep -m1 '^activ_budget done' $(ACTIV_CASES)/good.log
	if $(ACTIV_RUN) $(ACTIV_CASES)/good.gds --keepout "150 0 250 50" --macro MEM > $(ACTIV_CASES)/outside.log 2>&1; \
	  then echo "the Activ budget passed a keep-out outside the die"; exit 1; fi
	grep -m1 '^FAIL: the keep-out 150 0 250 50 is empty or reaches outside the die' $(ACTIV_CASES)/outside.log
	if $(ACTIV_RUN) $(ACTIV_CASES)/no_filler.gds --keepout "0 0 30 30" --macro MEM > $(ACTIV_CASES)/no_filler.log 2>&1; \
	  then echo "the Activ budget passed a layout without filler cells"; exit 1; fi
	grep -m1 '^FAIL: no filler or decap cell' $(ACTIV_CASES)/no_filler.log
	if $(ACTIV_RUN) $(ACTIV_CASES)/no_activ.gds --keepout "0 0 30 30" --macro MEM > $(ACTIV_CASES)/no_activ.log 2>&1; \
	  then echo "the Activ budget passed a layout without Activ"; exit 1; fi
	grep -m1 '^FAIL: the layout holds no Activ' $(ACTIV_CASES)/no_activ.log
	@echo "activ-selftest: the Activ budget fails on a keep-out outside the die, a layout without filler cells and one without Activ, as it should"
