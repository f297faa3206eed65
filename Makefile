# ============================================================================
# Makefile   Synthesis, layout and sign-off of the flush write scheduler
# ============================================================================

PYTHON_OR   ?= openroad -python -exit
SIGNOFF_OUT ?= build/signoff
FILLED_CHECKS ?= build/checks-filled

.DEFAULT_GOAL := gds

include flow/config.mk
FILLED_DIR ?= $(FLOW_DIR)/filled
include tools/pnr.mk
-include scripts/tree.mk
-include tools/synth.mk
-include tools/sim.mk
-include tools/unit.mk
-include model/model.mk
-include scripts/checks.mk
-include scripts/spares.mk
-include ci.mk
-include handoff.mk
-include scripts/docs.mk
-include scripts/fill.mk
-include tools/revision.mk
-include scripts/revision.mk

.PHONY: floorplan place ci-flow early check-floorplan cts global-route route filled gds signoff \
        layout-image route-timing clean-flow handoff release FORCE

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes: its
# script, the shared flow and constraint files, its settings and the key of
# the stage before it. Dates do not count.
STAGE_SHARED = flow/common.tcl flow/wire_model.tcl $(wildcard $(FLOW_CONSTRAINTS)/*.sdc)

# $(call stage,NAME,SCRIPT,PREVIOUS,SETTINGS,INPUTS)
define stage
$(FLOW_DIR)/$(1).key: FORCE $(if $(3),$(FLOW_DIR)/$(3).key) $(5)
	@mkdir -p $$(@D)
	@{ $(if $(3),sha256sum $(FLOW_DIR)/$(3).key;) \
	   echo '$$(foreach v,$$(COMMON_SETTINGS) $(4),$$(v)=$$($$(v)))'; \
	   sha256sum $(STAGE_SHARED) $(2) $(5); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).key $(if $(3),| $(FLOW_DIR)/$(3).odb)
	$$(call pnr_stage,$(1),$(2))
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl,,$(floorplan_settings),$(FLOW_NETLIST)))
$(eval $(call stage,2_macros,flow/macros.tcl,1_floorplan))
$(eval $(call stage,3_pins,flow/pins.tcl,2_macros))
$(eval $(call stage,4_scan,flow/scan_swap.tcl,3_pins))
$(eval $(call stage,5_grid,flow/grid.tcl,4_scan))
$(eval $(call stage,6_1_global,flow/global_place.tcl,5_grid,$(scan_settings)))
$(eval $(call stage,6_1_spares,flow/spares.tcl,6_1_global,$(spare_settings),scripts/spare_places.py flow/spare_groups.tcl))
$(eval $(call stage,6_2_place,flow/place.tcl,6_1_spares))
$(eval $(call stage,7_1_tree,flow/cts.tcl,6_2_place,$(tree_settings)))
$(eval $(call stage,7_cts,flow/clock_repair.tcl,7_1_tree,CLOCK_SPACING_RULE))
$(eval $(call stage,7_2_spares,flow/spare_topup.tcl,7_cts,$(spare_settings) SPARE_MOVE,flow/spare_groups.tcl))
$(eval $(call stage,8_1_global,flow/global_route.tcl,7_2_spares))
$(eval $(call stage,8_route,flow/route.tcl,8_1_global,$(spare_settings),flow/spare_groups.tcl tools/route_repair.tcl))
$(eval $(call stage,9_final,flow/finish.tcl,8_route))
$(eval $(call stage,10_0_decap,flow/decap.tcl,9_final,DECAP_KEEP_FILL))
$(eval $(call stage,10_1_fill,flow/fill.tcl,10_0_decap,,$(FILLED_DIR)/fill_shapes.txt))

floorplan: $(FLOW_DIR)/5_grid.odb
place:     $(FLOW_DIR)/6_2_place.odb
cts:       $(FLOW_DIR)/7_cts.odb
global-route: $(FLOW_DIR)/8_1_global.odb
route:     $(FLOW_DIR)/8_route.odb
filled:    $(FILLED_DIR)/final.gds

# ----------------------------------------------------------------------------
# Hand-off and sign-off
# ----------------------------------------------------------------------------

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/9_final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(FLOW_DIR)/final.def $@

gds: $(FLOW_DIR)/final.gds

# The filled layout. Its first stage puts decap cells into the rows' filler
# sites, for the kit's Activ density. The fill is made on the GDS of that
# stage in three steps: the own fill of the south-west density window
# (800 um, the kit's window), which the keep-out takes 55% of, the kit's
# fill over the whole die, and the own fill of the gaps that the kit's fill
# leaves. Its metal goes into the database of the last stage, and the
# delivered GDS is streamed from that database with the Activ and GatPoly
# fill added.
export FILL_SHAPES = $(FILLED_DIR)/fill_shapes.txt
# The window that the first step fills keeps fill cells in its rows
export DECAP_KEEP_FILL = $(FILL_FIRST)
FILLED_ARGS = --keepout "$(FUSE_KEEPOUT)" $(addprefix --macro ,$(FILL_MACROS))

$(FILLED_DIR)/decap.gds: $(FLOW_DIR)/10_0_decap.odb scripts/merge_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/merge_gds.py $(FLOW_DIR)/10_0_decap.def $@

$(FILLED_DIR)/first_filled.gds: $(FILLED_DIR)/decap.gds scripts/fill_gaps.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/fill_gaps.py $< $@ $(FILLED_ARGS) --first "$(FILL_FIRST)" --jobs 8 \
	  > $(FILLED_DIR)/fill_first.log 2>&1 || { grep FAIL $(FILLED_DIR)/fill_first.log | head -20; rm -f $@; exit 1; }
	@tail -n 1 $(FILLED_DIR)/fill_first.log

$(FILLED_DIR)/kit_filled.gds: $(FILLED_DIR)/first_filled.gds scripts/fill_gds.py
	$(PYTHON_EXE) scripts/fill_gds.py $< $@ $(FILLED_ARGS) --work $(FILLED_DIR)/fill-work --jobs 3 \
	  > $(FILLED_DIR)/fill.log 2>&1 || { grep FAIL $(FILLED_DIR)/fill.log | head -20; rm -f $@; exit 1; }
	@tail -n 1 $(FILLED_DIR)/fill.log

$(FILLED_DIR)/start_filled.gds: $(FILLED_DIR)/kit_filled.gds scripts/fill_gaps.py
	$(PYTHON_EXE) scripts/fill_gaps.py $< $@ $(FILLED_ARGS) --jobs 8 \
	  > $(FILLED_DIR)/fill_gaps.log 2>&1 || { grep FAIL $(FILLED_DIR)/fill_gaps.log | head -20; rm -f $@; exit 1; }
	@tail -n 1 $(FILLED_DIR)/fill_gaps.log

$(FILLED_DIR)/fill_shapes.txt: $(FILLED_DIR)/start_filled.gds scripts/fill_shapes.py
	$(PYTHON_EXE) scripts/fill_shapes.py $< $@ --keepout "$(FUSE_KEEPOUT)" || { rm -f $@; exit 1; }

$(FILLED_DIR)/final.gds: $(FLOW_DIR)/10_1_fill.odb $(FILLED_DIR)/start_filled.gds scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(FILLED_DIR)/final.def $@ --front-fill $(FILLED_DIR)/start_filled.gds

# The project's own checks read the sign-off run's currents and parasitics,
# so they follow it, and the MBIST run's power and supply electromigration
# come last. Every run and check goes on when an earlier one fails.
SIGNOFF_CONFIG ?= signoff/fws_1_4.toml
SIGNOFF_ARGS   ?=

signoff: $(FILLED_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/fws; status=$$?; \
	  $(MAKE) --no-print-directory own-checks CHECKS_DEF=$(FILLED_DIR)/final.def \
	    CHECKS_NETLIST=$(FILLED_DIR)/final.v CHECKS_SIGNOFF=$(SIGNOFF_OUT)/fws \
	    CHECKS_DIR=$(FILLED_CHECKS) || status=1; \
	  signoff run signoff/fws_mbist_power.toml -D layout=$(FILLED_DIR) \
	    --only bench,power,ir --out $(SIGNOFF_OUT)/mbist_power || status=1; \
	  $(MAKE) --no-print-directory check-em CHECKS_DEF=$(FILLED_DIR)/final.def \
	    CHECKS_IR=$(SIGNOFF_OUT)/mbist_power/ir CHECKS_DIR=$(FILLED_CHECKS)-mbist || status=1; \
	  exit $$status

# CI takes the flow through global placement and its checks
ci-flow: $(FLOW_DIR)/6_1_global.odb

# A release freezes a copy of the filled layout and the synthesized
# netlist, runs the sign-off on it with --record, then the own checks, and
# the MBIST power run with its own supply electromigration check
RELEASE_DIR    ?= build/release
RELEASE_CHECKS ?= build/checks-release

release: $(FILLED_DIR)/final.gds
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	cp $(FILLED_DIR)/final.def $(FILLED_DIR)/final.gds $(FILLED_DIR)/final.v $(FLOW_NETLIST) $(RELEASE_DIR)/
	signoff run $(SIGNOFF_CONFIG) -D layout=$(RELEASE_DIR) -D netlist=$(RELEASE_DIR) \
	  --record --out $(SIGNOFF_OUT)/release; status=$$?; \
	  $(MAKE) --no-print-directory own-checks CHECKS_DEF=$(RELEASE_DIR)/final.def \
	    CHECKS_SIGNOFF=$(SIGNOFF_OUT)/release CHECKS_DIR=$(RELEASE_CHECKS) || status=1; \
	  signoff run signoff/fws_mbist_power.toml -D layout=$(RELEASE_DIR) -D netlist=$(RELEASE_DIR) \
	    --only bench,power,ir --out $(SIGNOFF_OUT)/mbist_power || status=1; \
	  $(MAKE) --no-print-directory check-em CHECKS_DEF=$(RELEASE_DIR)/final.def \
	    CHECKS_IR=$(SIGNOFF_OUT)/mbist_power/ir CHECKS_DIR=$(RELEASE_CHECKS)-mbist || status=1; \
	  exit $$status

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_STAGE ?= 6_1_global
CHECK_DEF   ?= $(FLOW_DIR)/$(CHECK_STAGE).def

# Each stage writes its DEF beside its database
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb ;

# A routed layout is read as it is
check-floorplan: $(CHECK_DEF)
	$(if $(filter 6_1_global,$(CHECK_STAGE)),,UTILIZATION_OFFSET=0) \
	  $(PYTHON_OR) scripts/check_floorplan.py $(CHECK_DEF)

early: $(FLOW_DIR)/6_1_global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_1_global.def \
	  --out $(SIGNOFF_OUT)/early

# ----------------------------------------------------------------------------
# Routed timing as the sign-off times it
# ----------------------------------------------------------------------------

# One session for each mode at one corner (flow/route_timing.tcl); the stage
# sessions hold every mode and corner together
ROUTE_TIMING_CORNER ?= slow
ROUTE_TIMING_FILES  := $(foreach mode,$(FLOW_MODES),$(FLOW_DIR)/reports/8_route.$(mode)_$(ROUTE_TIMING_CORNER).timing.txt)

route-timing: $(ROUTE_TIMING_FILES)
	@cat $^
	@sort -g -k4 $^ | head -1 | awk '{print "route-timing: worst setup " $$4 " ns in " $$1 " at " $$2}'

$(FLOW_DIR)/reports/8_route.%_$(ROUTE_TIMING_CORNER).timing.txt: $(FLOW_DIR)/8_route.odb flow/route_timing.tcl
	$(call pnr_script,$(FLOW_DIR)/reports/8_route.$*_$(ROUTE_TIMING_CORNER).timing.log,flow/route_timing.tcl,ROUTE_TIMING_MODE=$* ROUTE_TIMING_CORNER=$(ROUTE_TIMING_CORNER))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

IMAGE_STAGE  ?= 6_2_place
IMAGE_FILE   ?= runs/layout.png
IMAGE_HIDDEN ?= Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
# Instances drawn highlighted, the spare cells by default
IMAGE_HIGHLIGHT ?= spare_*

# Under about one pixel a row the viewer leaves the cells out, so the
# picture is 1,000 pixels wide
layout-image: $(FLOW_DIR)/$(IMAGE_STAGE).odb
	IMAGE_DEF=$(FLOW_DIR)/$(IMAGE_STAGE).def IMAGE_PNG=$(abspath $(IMAGE_FILE)) \
	  IMAGE_WIDTH=1000 IMAGE_HIDE="$(IMAGE_HIDDEN)" IMAGE_HIGHLIGHT="$(IMAGE_HIGHLIGHT)" \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_image.tcl \
	  > $(FLOW_DIR)/layout_image.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:
