# ============================================================================
# handoff.mk   Views for chip integration
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs and folders
# ----------------------------------------------------------------------------

# The released copy and its sign-off run by default. A release made with
# other folders is handed off by naming them, as in
#   make handoff HANDOFF_LAYOUT=R SIGNOFF_OUT=S HANDOFF_CHECKS=C HANDOFF_MBIST_CHECKS=C-mbist
# and the flow's own layout with HANDOFF_LAYOUT=$(FLOW_DIR)
# HANDOFF_SIGNOFF=$(SIGNOFF_OUT)/fws HANDOFF_CHECKS=build/checks.
HANDOFF_LAYOUT        ?= build/release
HANDOFF_SIGNOFF       ?= $(SIGNOFF_OUT)/release
HANDOFF_CHECKS        ?= build/checks-release
HANDOFF_MBIST_SIGNOFF ?= $(SIGNOFF_OUT)/mbist_power
HANDOFF_MBIST_CHECKS  ?= build/checks-release-mbist
HANDOFF_DIR           ?= build/handoff
HANDOFF_WORK          ?= build/handoff-work
HANDOFF_JOBS          ?= 4
HANDOFF_TIMEOUT       ?= 1800

HANDOFF_CORNERS ?= $(shell python3 -c 'import sys, tomllib; \
  print(" ".join(c["name"] for c in tomllib.load(open(sys.argv[1], "rb"))["corner"]))' \
  signoff/fws.limits.toml)
HANDOFF_MODES   ?= func shift mbist
HANDOFF_MODELS  ?= func shift

# Layers of the block's wires and grid, each of which the abstract obstructs
HANDOFF_LAYERS  ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

HANDOFF_DEF   = $(HANDOFF_LAYOUT)/final.def
HANDOFF_SPEF  = $(HANDOFF_SIGNOFF)/parasitics
HANDOFF_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
HANDOFF_PNR   = timeout $(HANDOFF_TIMEOUT) $(PNR) -threads 1 -no_splash -exit
HANDOFF_STA   = timeout $(HANDOFF_TIMEOUT) sta -no_splash -exit

HANDOFF_SOURCES = $(HANDOFF_DEF) $(HANDOFF_LAYOUT)/final.gds \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF)/$(corner).spef) \
                  $(foreach net,VDD VSS,$(foreach file,log voltage.csv current.csv, \
                    $(HANDOFF_SIGNOFF)/ir/$(net).$(file) $(HANDOFF_MBIST_SIGNOFF)/ir/$(net).$(file))) \
                  $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_MBIST_SIGNOFF)/report.json \
                  $(HANDOFF_CHECKS)/check_em.log $(HANDOFF_MBIST_CHECKS)/check_em.log

HANDOFF_LIBS  = $(foreach mode,$(HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS), \
                  $(HANDOFF_DIR)/fws_top_$(mode)_$(corner).lib))
HANDOFF_SDCS  = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/fws_top_$(mode).sdc)
HANDOFF_TESTS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                  $(HANDOFF_WORK)/sdc_test/$(mode)_$(corner).result))
HANDOFF_COPIES = $(HANDOFF_DIR)/fws_top.gds \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/fws_top_$(corner).spef) \
                 $(HANDOFF_DIR)/ir/flush $(HANDOFF_DIR)/ir/mbist

.PHONY: handoff handoff-sources handoff-views handoff-keepout handoff-keepout-bad \
        handoff-sdc-check handoff-sdc-bad

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Every run starts from empty folders, so no view of an earlier layout is
# left behind. Each check runs even when another one fails, and the index,
# written last, carries their results, so that a failed run still leaves a
# complete record of what was built.
handoff:
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(HANDOFF_MAKE) handoff-sources
	$(HANDOFF_MAKE) -j $(HANDOFF_JOBS) handoff-views
	$(HANDOFF_MAKE) spare-map SPARE_DEF=$(HANDOFF_DEF) SPARE_MAP=$(HANDOFF_DIR)/spare_map.csv
	@status=0; \
	$(HANDOFF_MAKE) -k handoff-keepout handoff-keepout-bad || status=1; \
	$(HANDOFF_MAKE) -k -j $(HANDOFF_JOBS) handoff-sdc-check handoff-sdc-bad || status=1; \
	$(HANDOFF_MAKE) $(HANDOFF_DIR)/index.txt || status=1; \
	[ -f $(HANDOFF_DIR)/index.txt ] && cat $(HANDOFF_DIR)/index.txt; \
	[ $$status -eq 0 ] || echo "make handoff: a check failed, see the results above"; \
	exit $$status

handoff-sources:
	@[ -n "$(HANDOFF_CORNERS)" ] || { echo "no sign-off corners in signoff/fws.limits.toml"; exit 1; }
	@missing=0; for file in $(HANDOFF_SOURCES); do \
	  [ -s $$file ] || { echo "hand-off source missing: $$file"; missing=1; }; \
	done; exit $$missing

handoff-views: $(HANDOFF_DIR)/fws_top.lef $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_COPIES)

# ----------------------------------------------------------------------------
# Abstract and netlists
# ----------------------------------------------------------------------------

# The keep-out is read from the layout, and the checks below take it from
# the file that this session writes
HANDOFF_KEEPOUT = $(HANDOFF_WORK)/keepout.txt

$(HANDOFF_DIR)/fws_top.lef $(HANDOFF_DIR)/fws_top.v $(HANDOFF_DIR)/fws_top.pg.v &:
	HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_KEEPOUT=$(HANDOFF_KEEPOUT) \
	  $(HANDOFF_PNR) scripts/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }

# ----------------------------------------------------------------------------
# Timing models, one session a corner and mode
# ----------------------------------------------------------------------------

# $(call handoff_model,MODE,CORNER)
define handoff_model
$(HANDOFF_DIR)/fws_top_$(1)_$(2).lib:
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF)/$(2).spef HANDOFF_LIB=$$@ \
	  $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF_WORK)/model_$(1)_$(2).log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/model_$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_model,$(mode),$(corner)))))

# ----------------------------------------------------------------------------
# Stand-alone constraints, one file a mode for every corner
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/fws_top_%.sdc:
	HANDOFF_MODE=$* HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_DEF=$(HANDOFF_DEF) \
	  HANDOFF_SPEF_DIR=$(HANDOFF_SPEF) HANDOFF_SDC=$@ \
	  $(HANDOFF_PNR) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_WORK)/sdc_$*.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------------------
# Copies of the layout and of the sign-off run
# ----------------------------------------------------------------------------

$(HANDOFF_DIR)/fws_top.gds:
	cp $(HANDOFF_LAYOUT)/final.gds $@

$(HANDOFF_DIR)/fws_top_%.spef:
	cp $(HANDOFF_SPEF)/$*.spef $@

# IR drop and grid currents of the full flush and of the MBIST run, each with
# the project's own EM check of those currents
$(HANDOFF_DIR)/ir/flush $(HANDOFF_DIR)/ir/mbist:
	mkdir -p $@
	cp $(foreach net,VDD VSS,$(foreach file,log voltage.csv current.csv, \
	  $(if $(filter %/flush,$@),$(HANDOFF_SIGNOFF),$(HANDOFF_MBIST_SIGNOFF))/ir/$(net).$(file))) $@/
	cp $(if $(filter %/flush,$@),$(HANDOFF_CHECKS),$(HANDOFF_MBIST_CHECKS))/check_em.log $@/

# ----------------------------------------------------------------------------
# Fuse keep-out in the abstract and the GDS
# ----------------------------------------------------------------------------

HANDOFF_KEEPOUT_CHECK = python3 scripts/handoff_keepout.py --keepout "$$(cat $(HANDOFF_KEEPOUT))" \
                        --layers "$(HANDOFF_LAYERS)" --layer-names $(PLATFORM_DIR)/sg13g2.lyp

handoff-keepout:
	$(HANDOFF_KEEPOUT_CHECK) --gds $(HANDOFF_DIR)/fws_top.gds $(HANDOFF_DIR)/fws_top.lef \
	  > $(HANDOFF_WORK)/keepout.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|handoff_keepout)' $(HANDOFF_WORK)/keepout.log > $(HANDOFF_DIR)/keepout_check.txt; \
	  cat $(HANDOFF_DIR)/keepout_check.txt; \
	  [ $$status -eq 0 ] && grep -q '^handoff_keepout PASS' $(HANDOFF_DIR)/keepout_check.txt

# Copies with a shape over the keep-out must fail: an abstract with an
# obstruction over the whole square on TopMetal2, as one that blocks every
# used layer over the die has, and a GDS with a Metal3 square inside it
HANDOFF_BAD_LEF = $(HANDOFF_WORK)/bad/fws_top_keepout.lef
HANDOFF_BAD_GDS = $(HANDOFF_WORK)/bad/fws_top_keepout.gds

handoff-keepout-bad:
	mkdir -p $(dir $(HANDOFF_BAD_LEF))
	sed -e "/^  OBS$$/a\    LAYER TopMetal2 ;\n      RECT  $$(cat $(HANDOFF_KEEPOUT)) ;" \
	  $(HANDOFF_DIR)/fws_top.lef > $(HANDOFF_BAD_LEF)
	! cmp -s $(HANDOFF_DIR)/fws_top.lef $(HANDOFF_BAD_LEF)
	if $(HANDOFF_KEEPOUT_CHECK) $(HANDOFF_BAD_LEF) > $(HANDOFF_BAD_LEF).log 2>&1; then \
	  echo "the keep-out check passed an obstruction in the keep-out"; exit 1; \
	fi
	grep -m1 'obstruction on TopMetal2 .* lies in the keep-out' $(HANDOFF_BAD_LEF).log
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  x0, y0, x1, y1 = (float(value) for value in open(sys.argv[3]).read().split()); \
	  middle = db.DBox((x0 + x1) / 2 - 5, (y0 + y1) / 2 - 5, (x0 + x1) / 2 + 5, (y0 + y1) / 2 + 5); \
	  layout.top_cell().shapes(layout.layer(30, 0)).insert(middle.to_itype(layout.dbu)); \
	  layout.write(sys.argv[2])' $(HANDOFF_DIR)/fws_top.gds $(HANDOFF_BAD_GDS) $(HANDOFF_KEEPOUT)
	if $(HANDOFF_KEEPOUT_CHECK) --gds $(HANDOFF_BAD_GDS) $(HANDOFF_DIR)/fws_top.lef > $(HANDOFF_BAD_GDS).log 2>&1; then \
	  echo "the keep-out check passed a GDS shape in the keep-out"; exit 1; \
	fi
	grep -m1 'GDS layer Metal3.drawing (30/0) has 1 shapes in the keep-out' $(HANDOFF_BAD_GDS).log
	@echo "handoff-keepout-bad: the check fails on each planted shape, as it should"

# ----------------------------------------------------------------------------
# Constraints read alone, every mode at every corner
# ----------------------------------------------------------------------------

# $(call handoff_sdc_test,MODE,CORNER,SDC,LOG): the hand-off netlist and
# parasitics with the kit's Liberty; exit status 0 and the PASS line count
define handoff_sdc_test
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_NETLIST=$(HANDOFF_DIR)/fws_top.v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/fws_top_$(2).spef \
	  $(HANDOFF_STA) scripts/handoff_sdc_test.tcl > $(4) 2>&1
endef

$(HANDOFF_WORK)/sdc_test/%.result:
	@mkdir -p $(@D)
	@mode=$(firstword $(subst _, ,$*)); corner=$(patsubst $(firstword $(subst _, ,$*))_%,%,$*); \
	$(call handoff_sdc_test,$$mode,$$corner,$(HANDOFF_DIR)/fws_top_$$mode.sdc,$(@:.result=.log)); \
	status=$$?; line=$$(grep -E '^handoff_sdc (PASS|FAIL)' $(@:.result=.log) | tail -n 1); \
	[ -n "$$line" ] || line="handoff_sdc FAIL: $$mode $$corner: no result line (exit $$status)"; \
	[ $$status -eq 0 ] || line=$$(echo "$$line" | sed 's/ PASS:/ FAIL:/'); \
	echo "$$line" | tee $@; echo "$$line" | grep -q ' PASS:'

# Every run ends in the summary, also when one of them fails
handoff-sdc-check:
	@$(HANDOFF_MAKE) -k $(HANDOFF_TESTS); status=$$?; \
	for test in $(HANDOFF_TESTS); do \
	  [ -s $$test ] && cat $$test || echo "handoff_sdc FAIL: $$(basename $$test .result): did not run"; \
	done > $(HANDOFF_DIR)/sdc_check.txt; \
	echo; cat $(HANDOFF_DIR)/sdc_check.txt; \
	! grep -q ' FAIL:' $(HANDOFF_DIR)/sdc_check.txt && [ $$status -eq 0 ]

# A copy of the functional constraints in which one port has lost its name
# must fail
HANDOFF_BAD_SDC = $(HANDOFF_WORK)/bad/fws_top_func_port.sdc

handoff-sdc-bad: $(HANDOFF_DIR)/fws_top_func.sdc
	mkdir -p $(dir $(HANDOFF_BAD_SDC))
	sed -e '0,/\[get_ports {tdo}\]/s//[get_ports {tdo_pad}]/' $< > $(HANDOFF_BAD_SDC)
	! cmp -s $< $(HANDOFF_BAD_SDC)
	if $(call handoff_sdc_test,func,$(firstword $(HANDOFF_CORNERS)),$(HANDOFF_BAD_SDC),$(HANDOFF_BAD_SDC).log); then \
	  echo "the constraint test passed a missing port"; exit 1; \
	fi
	grep -m1 "port 'tdo_pad' not found" $(HANDOFF_BAD_SDC).log
	grep -m1 '^handoff_sdc FAIL' $(HANDOFF_BAD_SDC).log
	@echo "handoff-sdc-bad: the test fails on the missing port, as it should"

# ----------------------------------------------------------------------------
# Index
# ----------------------------------------------------------------------------

HANDOFF_REVISION = $(shell git rev-parse --short HEAD)$(shell git diff --quiet HEAD -- || echo +changes)

$(HANDOFF_DIR)/index.txt:
	python3 scripts/handoff_index.py --dir $(HANDOFF_DIR) --layout $(HANDOFF_DEF) \
	  --revision "$(HANDOFF_REVISION)" \
	  --result $(HANDOFF_DIR)/keepout_check.txt --result $(HANDOFF_DIR)/sdc_check.txt \
	  --signoff $(HANDOFF_SIGNOFF)/report.json --signoff $(HANDOFF_MBIST_SIGNOFF)/report.json \
	  --em-log $(HANDOFF_CHECKS)/check_em.log=$(HANDOFF_SIGNOFF)/ir \
	  --em-log $(HANDOFF_MBIST_CHECKS)/check_em.log=$(HANDOFF_MBIST_SIGNOFF)/ir \
	  fws_top.gds=$(HANDOFF_LAYOUT)/final.gds \
	  fws_top.lef="abstract of $(HANDOFF_DEF), keep-out blockages dropped" \
	  fws_top.v="routed netlist of $(HANDOFF_DEF)" \
	  fws_top.pg.v="netlist with supplies of $(HANDOFF_DEF), for LVS" \
	  $(foreach mode,$(HANDOFF_MODELS),$(foreach corner,$(HANDOFF_CORNERS), \
	    fws_top_$(mode)_$(corner).lib="$(mode) timing model of $(HANDOFF_DEF) with $(HANDOFF_SPEF)/$(corner).spef")) \
	  $(foreach mode,$(HANDOFF_MODES), \
	    fws_top_$(mode).sdc="constraints/fws_$(mode).sdc written against $(HANDOFF_DEF)") \
	  $(foreach corner,$(HANDOFF_CORNERS),fws_top_$(corner).spef=$(HANDOFF_SPEF)/$(corner).spef) \
	  spare_map.csv="spare cells and their ties of $(HANDOFF_DEF)" \
	  keepout_check.txt="fuse keep-out in fws_top.lef and fws_top.gds" \
	  sdc_check.txt="constraints read alone at every corner" \
	  $(foreach net,VDD VSS,$(foreach file,log voltage.csv current.csv, \
	    ir/flush/$(net).$(file)=$(HANDOFF_SIGNOFF)/ir/$(net).$(file) \
	    ir/mbist/$(net).$(file)=$(HANDOFF_MBIST_SIGNOFF)/ir/$(net).$(file))) \
	  ir/flush/check_em.log=$(HANDOFF_CHECKS)/check_em.log \
	  ir/mbist/check_em.log=$(HANDOFF_MBIST_CHECKS)/check_em.log
