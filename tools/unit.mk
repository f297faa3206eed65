# ============================================================================
# unit.mk   Unit tests, four-state check and scan shift run
# ============================================================================

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

UNIT_DIR     ?= build/unit
UNIT_TIMEOUT ?= 900
UNIT_SEED    ?= 1
UNIT_SIM     := poppy sim --threads 1 --build-threads 2 --seed $(UNIT_SEED)

KIT_VERILOG  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SRAMS    := +define+FUNCTIONAL \
                $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
KIT_CELLS    := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# A run passes only with exit status 0 and a summary line that counts no
# failure, so a crash, a time-out or a bench that stops early fails.
# Arguments: log name, top module, files and plusargs.
define unit_run
	@mkdir -p $(UNIT_DIR)
	@timeout $(UNIT_TIMEOUT) $(UNIT_SIM) --top $(2) $(3) > $(UNIT_DIR)/$(1).log 2>&1; \
	status=$$?; \
	summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(UNIT_DIR)/$(1).log | tail -n 1); \
	printf '%-28s %s\n' "$(1)" "$${summary:-no summary (exit $$status)}"; \
	if [ $$status -ne 0 ] || ! echo "$$summary" | grep -q ' 0 failed$$'; then \
	  grep -m 20 -E '^FAIL|error' $(UNIT_DIR)/$(1).log; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

UNIT_PKG    ?= rtl/fws_pkg.sv
UNIT_TAG    ?=
UNIT_COMMON := $(UNIT_PKG) tests/unit/fws_unit_pkg.sv

ARBITER_FILES := $(UNIT_COMMON) rtl/fws_die_arbiter.sv tests/unit/fws_die_arbiter_tb.sv

PAGE_TABLE_FILES := $(UNIT_COMMON) $(KIT_CELLS) rtl/fws_clock_gate.sv rtl/fws_page_table.sv \
                    tests/unit/fws_page_table_tb.sv

ENGINE_FILES := $(UNIT_COMMON) $(KIT_CELLS) rtl/fws_clock_gate.sv rtl/fws_skid_buffer.sv \
                rtl/fws_chan_engine.sv tests/unit/fws_chan_engine_tb.sv

SKID_FILES := $(UNIT_COMMON) rtl/fws_skid_buffer.sv tests/unit/fws_skid_buffer_tb.sv

# The faulty stand-ins take the macros' names, so the kit models stay out
MBIST_FILES := $(UNIT_COMMON) rtl/fws_sync.sv rtl/fws_mbist.sv rtl/fws_bist_collar.sv \
               rtl/fws_sram_512x64.sv rtl/fws_sram_256x48.sv \
               tests/unit/fws_fault_sram.sv tests/unit/fws_fault_macro_512x64.sv \
               tests/unit/fws_fault_macro_256x48.sv tests/unit/fws_mbist_tb.sv

TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

PORTS_FILES := tests/unit/fws_unit_pkg.sv tb/fws_tb_pkg.sv $(TOP_RTL) $(KIT_CELLS) $(KIT_SRAMS) \
               tests/unit/fws_ports_tb.sv

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------

UNIT_TESTS := unit-arbiter unit-page-table unit-chan-engine unit-skid-buffer unit-mbist unit-sizes \
              unit-ports

.PHONY: test-units $(UNIT_TESTS) unit-page-table-two-state unit-page-table-mutant unit-page-table-offer-mutants unit-ports-mutant xcheck xcheck-bad xcheck-netlist scan-sim

# Every bench runs even when an earlier one fails
test-units:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(UNIT_TESTS)

# The model's vectors are written at the package's size only
ARBITER_VECTORS = $(if $(UNIT_TAG),,+vectors=tests/cases/arbiter_vectors.hex)

unit-arbiter:
	$(call unit_run,fws_die_arbiter$(UNIT_TAG),fws_die_arbiter_tb,$(ARBITER_FILES) +cycles=200000 $(ARBITER_VECTORS))

unit-page-table:
	$(call unit_run,fws_page_table$(UNIT_TAG),fws_page_table_tb,$(PAGE_TABLE_FILES))

# The sign-off's mutant 110 at 140 MHz: the cancel kind is not set when a
# page's fill ends. The locked bench leaves it alive; the page table's unit
# test must fail on that copy, with the cancel it misses.
PAGE_TABLE_M110 := $(UNIT_DIR)/mutants/fws_page_table_m110.sv

unit-page-table-mutant:
	@mkdir -p $(dir $(PAGE_TABLE_M110))
	@sed "/? FULL : RELEASE;/{n;s/cancel_kind\[b\] <= 1'b1;/\/\/ mutant 110: no cancel kind at the fill's end/}" \
	  rtl/fws_page_table.sv > $(PAGE_TABLE_M110)
	@! cmp -s rtl/fws_page_table.sv $(PAGE_TABLE_M110) || { echo "mutant 110: the copy equals the RTL"; exit 1; }
	@timeout $(UNIT_TIMEOUT) $(UNIT_SIM) --top fws_page_table_tb \
	  $(subst rtl/fws_page_table.sv,$(PAGE_TABLE_M110),$(PAGE_TABLE_FILES)) \
	  > $(UNIT_DIR)/fws_page_table_m110.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL .*no cancel event for a page canceled while filling' $(UNIT_DIR)/fws_page_table_m110.log; then \
	  echo "unit-page-table-mutant: mutant 110 fails the page table's unit test as it should (exit $$status)"; \
	else \
	  echo "unit-page-table-mutant: mutant 110 should fail with a missed cancel while filling, exit $$status"; exit 1; \
	fi

# Two altered offers that the port benches cannot tell apart: a younger unit
# offered ahead of an older one without the mask of the dies not available
# at the choice, and unit-number order in place of age order. The page
# table's unit test must fail on each copy with the rule it breaks.
PAGE_TABLE_MASK   := $(UNIT_DIR)/mutants/fws_page_table_mask.sv
PAGE_TABLE_NUMBER := $(UNIT_DIR)/mutants/fws_page_table_number.sv

define offer_mutant
	@timeout $(UNIT_TIMEOUT) $(UNIT_SIM) --top fws_page_table_tb \
	  $(subst rtl/fws_page_table.sv,$(1),$(PAGE_TABLE_FILES)) > $(1:.sv=.log) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL .*$(2)' $(1:.sv=.log); then \
	  echo "unit-page-table-offer-mutants: $(notdir $(1)) fails with '$(2)' as it should"; \
	else \
	  echo "unit-page-table-offer-mutants: $(notdir $(1)) should fail with '$(2)', exit $$status"; exit 1; \
	fi
endef

unit-page-table-offer-mutants:
	@mkdir -p $(UNIT_DIR)/mutants
	@sed 's/^    if (behind_older && (|fit)) begin$$/    if (1'"'"'b0) begin/' rtl/fws_page_table.sv > $(PAGE_TABLE_MASK)
	@sed -e 's/^          older\[v\]\[u\] = (v < u) ? age_q\[v\]\[u\] : ~age_q\[u\]\[v\];$$/          older[v][u] = (v < u);/' \
	     -e 's/^          older\[v\]\[u\] = was_candidate\[v\];$$/          older[v][u] = (v < u);/' \
	     rtl/fws_page_table.sv > $(PAGE_TABLE_NUMBER)
	@! cmp -s rtl/fws_page_table.sv $(PAGE_TABLE_MASK) || { echo "offer mutant: the mask copy equals the RTL"; exit 1; }
	@test $$(diff rtl/fws_page_table.sv $(PAGE_TABLE_NUMBER) | grep -c '^>') -eq 2 || { echo "offer mutant: the order copy does not change both lines"; exit 1; }
	$(call offer_mutant,$(PAGE_TABLE_MASK),lending: a younger unit offered ahead excludes every die not available)
	$(call offer_mutant,$(PAGE_TABLE_NUMBER),oldest first: pick)

# The page table's unit bench built for two-state simulation (X set to
# unique values at start and on assignment) and run at three seeds; each run
# must end with its summary and no failed check. PAGE_TABLE_RTL names the
# page table to build, so that a mutated copy can be seen to fail.
PAGE_TABLE_RTL      ?= rtl/fws_page_table.sv
PAGE_TABLE_TWOSTATE := $(UNIT_DIR)/two_state$(UNIT_TAG)
TWOSTATE_SEEDS      ?= 1 2 3

unit-page-table-two-state:
	@mkdir -p $(PAGE_TABLE_TWOSTATE)
	@timeout $(UNIT_TIMEOUT) poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
	  -Wno-style -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 2 \
	  --Mdir $(PAGE_TABLE_TWOSTATE)/obj --top-module fws_page_table_tb -o bench \
	  $(addprefix -v ,$(KIT_CELLS)) \
	  $(subst rtl/fws_page_table.sv,$(PAGE_TABLE_RTL),$(filter-out $(KIT_CELLS),$(PAGE_TABLE_FILES))) \
	  > $(PAGE_TABLE_TWOSTATE)/build.log 2>&1 || { tail -20 $(PAGE_TABLE_TWOSTATE)/build.log; exit 1; }
	@status=0; \
	for seed in $(TWOSTATE_SEEDS); do \
	  timeout $(UNIT_TIMEOUT) $(PAGE_TABLE_TWOSTATE)/obj/bench +verilator+seed+$$seed \
	    > $(PAGE_TABLE_TWOSTATE)/seed_$$seed.log 2>&1; run=$$?; \
	  summary=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(PAGE_TABLE_TWOSTATE)/seed_$$seed.log | tail -n 1); \
	  printf 'fws_page_table two-state seed %-3s %s\n' "$$seed" "$${summary:-no summary (exit $$run)}"; \
	  if [ $$run -ne 0 ] || ! echo "$$summary" | grep -q ' 0 failed$$'; then \
	    grep -m 5 '^FAIL' $(PAGE_TABLE_TWOSTATE)/seed_$$seed.log; status=1; \
	  fi; \
	done; \
	exit $$status

unit-chan-engine:
	$(call unit_run,fws_chan_engine$(UNIT_TAG),fws_chan_engine_tb,$(ENGINE_FILES))

# With and without the skid entry
unit-skid-buffer:
	$(call unit_run,fws_skid_buffer,fws_skid_buffer_tb,$(SKID_FILES))
	$(call unit_run,fws_skid_buffer_nostall,fws_skid_buffer_tb,$(SKID_FILES) -G STALLS=0)

# Fault-free, stuck at 1 and at 0, and coupling in both address orders
unit-mbist:
	$(call unit_run,fws_mbist_none,fws_mbist_tb,$(MBIST_FILES) +fault=none)
	$(call unit_run,fws_mbist_stuck1,fws_mbist_tb,$(MBIST_FILES) +fault=stuck +stuck_value=1)
	$(call unit_run,fws_mbist_stuck0,fws_mbist_tb,$(MBIST_FILES) +fault=stuck +stuck_value=0 +fault_addr=0 +fault_bit=47)
	$(call unit_run,fws_mbist_coupling_up,fws_mbist_tb,$(MBIST_FILES) +fault=coupling)
	$(call unit_run,fws_mbist_coupling_down,fws_mbist_tb,$(MBIST_FILES) +fault=coupling +fault_addr=200 +aggressor_addr=5 +fault_bit=40)

# Top-level port cases, one run and one log each, so that make -k runs
# every case when one fails
PORTS_RUNS := unit-ports-arbitration unit-ports-timer unit-ports-tap-update unit-ports-status \
              unit-ports-avoid unit-ports-avoid-d6

.PHONY: $(PORTS_RUNS)

unit-ports: $(PORTS_RUNS)

unit-ports-arbitration:
	$(call unit_run,fws_ports_arbitration,fws_ports_tb,$(PORTS_FILES) +case=arbitration)

unit-ports-timer:
	$(call unit_run,fws_ports_timer,fws_ports_tb,$(PORTS_FILES) +case=timer)

unit-ports-tap-update:
	$(call unit_run,fws_ports_tap_update,fws_ports_tb,$(PORTS_FILES) +case=tap_update)

unit-ports-status:
	$(call unit_run,fws_ports_status,fws_ports_tb,$(PORTS_FILES) +case=status)

unit-ports-avoid:
	$(call unit_run,fws_ports_avoid,fws_ports_tb,$(PORTS_FILES) +case=avoid)

# The avoid case again at six dies a channel, with die 12 failing. The
# bench's package must give the same size as the design's.
$(UNIT_DIR)/pkg/fws_tb_pkg_d%.sv: tb/fws_tb_pkg.sv
	@mkdir -p $(@D)
	@sed 's/DIES_PER_CHANNEL = [0-9]*;/DIES_PER_CHANNEL = $*;/' $< > $@
	@grep -q 'DIES_PER_CHANNEL = $*;' $@ || { echo "no DIES_PER_CHANNEL in $<"; rm -f $@; exit 1; }

PORTS_D6_FILES := $(patsubst rtl/fws_pkg.sv,$(UNIT_DIR)/pkg/fws_pkg_d6.sv,\
                  $(patsubst tb/fws_tb_pkg.sv,$(UNIT_DIR)/pkg/fws_tb_pkg_d6.sv,$(PORTS_FILES)))

unit-ports-avoid-d6: $(UNIT_DIR)/pkg/fws_pkg_d6.sv $(UNIT_DIR)/pkg/fws_tb_pkg_d6.sv
	$(call unit_run,fws_ports_avoid_d6,fws_ports_tb,$(PORTS_D6_FILES) +case=avoid +failing_die=12)

# Mutant 18 of the release's mutant check leaves the first stage of the TAP's
# READY synchronizer without reset. The locked bench leaves it alive; the
# status case must fail on that copy, where tck stops during a core reset
# and READY reads 1 too early after it.
PORTS_M18_SYNC := $(UNIT_DIR)/mutants/fws_sync_m18.sv
PORTS_M18_TAP  := $(UNIT_DIR)/mutants/fws_tap_m18.sv

unit-ports-mutant:
	@mkdir -p $(dir $(PORTS_M18_SYNC))
	@sed -e 's/^module fws_sync /module fws_sync_m18 /' -e "/stage1 <= RESET_VALUE;/d" rtl/fws_sync.sv > $(PORTS_M18_SYNC)
	@sed -e 's/fws_sync u_ready_sync/fws_sync_m18 u_ready_sync/' rtl/fws_tap.sv > $(PORTS_M18_TAP)
	@! cmp -s rtl/fws_tap.sv $(PORTS_M18_TAP) || { echo "mutant 18: the TAP copy equals the RTL"; exit 1; }
	@grep -q 'stage1 <= RESET_VALUE' $(PORTS_M18_SYNC) && { echo "mutant 18: the synchronizer copy still resets stage1"; exit 1; } || true
	@timeout $(UNIT_TIMEOUT) $(UNIT_SIM) --top fws_ports_tb \
	  $(PORTS_M18_SYNC) $(subst rtl/fws_tap.sv,$(PORTS_M18_TAP),$(PORTS_FILES)) +case=status \
	  > $(UNIT_DIR)/fws_ports_m18.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q '^FAIL .*after the core leaves reset reads READY 1' $(UNIT_DIR)/fws_ports_m18.log; then \
	  echo "unit-ports-mutant: mutant 18 fails the status case as it should (exit $$status)"; \
	else \
	  echo "unit-ports-mutant: mutant 18 should fail with READY 1 after the core leaves reset, exit $$status"; exit 1; \
	fi

# The per-die logic must work at 3 to 6 dies a channel, so the benches that
# depend on it also run on copies of the package at the other sizes
BUILT_SIZE := $(shell sed -n 's/.*DIES_PER_CHANNEL = \([0-9]*\);.*/\1/p' rtl/fws_pkg.sv)
UNIT_SIZES := $(filter-out $(BUILT_SIZE),3 4 5 6)

$(UNIT_DIR)/pkg/fws_pkg_d%.sv: rtl/fws_pkg.sv
	@mkdir -p $(@D)
	@sed 's/DIES_PER_CHANNEL = [0-9]*;/DIES_PER_CHANNEL = $*;/' $< > $@
	@grep -q 'DIES_PER_CHANNEL = $*;' $@ || { echo "no DIES_PER_CHANNEL in $<"; rm -f $@; exit 1; }

unit-sizes: $(foreach size,$(UNIT_SIZES),$(UNIT_DIR)/pkg/fws_pkg_d$(size).sv)
	@status=0; \
	for size in $(UNIT_SIZES); do \
	  $(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) \
	    unit-arbiter unit-page-table unit-chan-engine \
	    UNIT_PKG=$(UNIT_DIR)/pkg/fws_pkg_d$$size.sv UNIT_TAG=_d$$size || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state check after reset
# ----------------------------------------------------------------------------

xcheck:
	$(call unit_run,fws_xcheck,fws_xcheck_tb,tests/unit/fws_unit_pkg.sv $(TOP_RTL) $(KIT_CELLS) $(KIT_SRAMS) tests/xcheck/fws_xcheck_tb.sv)

# The same bench on a copy of the RTL with XCHECK_RTL replaced by
# XCHECK_BAD, to show that the check can fail
XCHECK_RTL ?=
XCHECK_BAD ?=
xcheck-bad:
	@test -n "$(XCHECK_RTL)" -a -f "$(XCHECK_BAD)" || { echo "set XCHECK_RTL and XCHECK_BAD"; exit 1; }
	@! cmp -s "$(XCHECK_RTL)" "$(XCHECK_BAD)" || { echo "$(XCHECK_BAD) is the same as $(XCHECK_RTL)"; exit 1; }
	$(call unit_run,fws_xcheck_bad,fws_xcheck_tb,tests/unit/fws_unit_pkg.sv $(patsubst $(XCHECK_RTL),$(XCHECK_BAD),$(TOP_RTL)) $(KIT_CELLS) $(KIT_SRAMS) tests/xcheck/fws_xcheck_tb.sv)

# The same check on a stitched netlist, whose scan outputs come from the
# chains' last flip-flops
xcheck-netlist:
	@test "$(origin NETLIST)" = "command line" -a -f "$(NETLIST)" || { echo "give NETLIST=<stitched netlist of fws_top>"; exit 1; }
	$(call unit_run,fws_xcheck_netlist,fws_xcheck_tb,-nospecify tests/unit/fws_unit_pkg.sv $(KIT_CELLS) $(KIT_SRAMS) $(NETLIST) tests/xcheck/fws_xcheck_tb.sv)

# ----------------------------------------------------------------------------
# Scan shift on a stitched netlist
# ----------------------------------------------------------------------------

# NETLIST must be given on the command line. The bench finds each chain's
# length by shifting a marker through it.
scan-sim:
	@test "$(origin NETLIST)" = "command line" -a -f "$(NETLIST)" || { echo "give NETLIST=<stitched netlist of fws_top>"; exit 1; }
	$(call unit_run,fws_scan,fws_scan_tb,-nospecify tests/unit/fws_unit_pkg.sv $(KIT_CELLS) $(KIT_SRAMS) $(NETLIST) tests/scan/fws_scan_tb.sv)
