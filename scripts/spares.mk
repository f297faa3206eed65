# ============================================================================
# spares.mk   Spare cell check, spare map and their bad-input runs
# ============================================================================

SPARES_PYTHON ?= python3
SPARE_DEF     ?= $(CHECKS_DEF)
SPARE_MAP     ?= build/handoff/spare_map.csv
SPARE_CASES   := tests/cases/spares

.PHONY: check-spares spare-map spares-selftest

# ----------------------------------------------------------------------------
# Check and map
# ----------------------------------------------------------------------------

check-spares:
	$(call checks_run,check_spares,$(SPARES_PYTHON) scripts/check_spares.py $(SPARE_DEF))

spare-map:
	$(SPARES_PYTHON) scripts/spare_map.py $(SPARE_DEF) --out $(SPARE_MAP)

# ----------------------------------------------------------------------------
# Bad-input runs
# ----------------------------------------------------------------------------

SPARE_CASE = $(SPARES_PYTHON) scripts/check_spares.py $(1)

SPARES_SELFTESTS := selftest-spares-good selftest-spares-group selftest-spares-open \
                    selftest-spares-gated selftest-spares-test-clock selftest-spares-fanout selftest-spares-master \
                    selftest-spares-placed selftest-spares-output selftest-spares-none \
                    selftest-spares-cut selftest-spares-map

.PHONY: $(SPARES_SELFTESTS)

selftest-spares-good:
	$(call selftest,$@,pass,check_spares PASS: 3 groups$(comma) 36 spares$(comma) 12 ties$(comma) 647.7 um2 \(1.62% of logic\)$(comma) worst reach 154.7 um,\
	  $(call SPARE_CASE,$(SPARE_CASES)/spares.def))

# Without the east group the cells east of the middle group are out of reach
selftest-spares-group:
	$(call bad_copy,$(SPARE_CASES)/spares.def,$(SELFTEST_DIR)/spares_group.def,/^    - spare_002_/d;s/ ( spare_002_[a-z_0-9]* [A-Z_0-9]* )//g)
	$(call selftest,$@,fail,97 of 635 logic cells lose coverage.*first logic_00_13 at \(339.36$(comma) 0.00\),\
	  $(call SPARE_CASE,$(SELFTEST_DIR)/spares_group.def))

selftest-spares-open:
	$(call bad_copy,$(SPARE_CASES)/spares.def,$(SELFTEST_DIR)/spares_open.def,s/ ( spare_001_nand_a B )//)
	$(call selftest,$@,fail,spare_001_nand_a input B is open,\
	  $(call SPARE_CASE,$(SELFTEST_DIR)/spares_open.def))

selftest-spares-gated:
	$(call bad_copy,$(SPARE_CASES)/spares.def,$(SELFTEST_DIR)/spares_gated.def,s/ ( spare_001_flop_a CLK )//;s/( u_gate.u_cell GCLK )/& ( spare_001_flop_a CLK )/)
	$(call selftest,$@,fail,spare_001_flop_a CLK on net gated_clk is behind clock gate u_gate.u_cell,\
	  $(call SPARE_CASE,$(SELFTEST_DIR)/spares_gated.def))

selftest-spares-test-clock:
	$(call bad_copy,$(SPARE_CASES)/spares.def,$(SELFTEST_DIR)/spares_test_clock.def,s/ ( spare_000_flop_b CLK )//;s/( PIN test_clk ) ( u_clk_mux.u_cell A1 )/& ( spare_000_flop_b CLK )/)
	$(call selftest,$@,fail,spare_000_flop_b CLK on net test_clk reaches port test_clk$(comma) not clk,\
	  $(call SPARE_CASE,$(SELFTEST_DIR)/spares_test_clock.def))

# One more load on a tie that already drives eight
selftest-spares-fanout:
	$(call bad_copy,$(SPARE_CASES)/spares.def,$(SELFTEST_DIR)/spares_fanout.def,s/ ( spare_000_flop_a D )//;s/( spare_000_tie_low_0 L_LO )/& ( spare_000_flop_a D )/)
	$(call selftest,$@,fail,spare_000_tie_low_0 drives 9 pins on net spare_000_low_0$(comma) over 8,\
	  $(call SPARE_CASE,$(SELFTEST_DIR)/spares_fanout.def))

selftest-spares-master:
	$(call bad_copy,$(SPARE_CASES)/spares.def,$(SELFTEST_DIR)/spares_master.def,s/spare_001_xor sg13g2_xor2_1/spare_001_xor sg13g2_xnor2_1/)
	$(call selftest,$@,fail,group 001 is incomplete: xor is a sg13g2_xnor2_1,\
	  $(call SPARE_CASE,$(SELFTEST_DIR)/spares_master.def))

selftest-spares-placed:
	$(call bad_copy,$(SPARE_CASES)/spares.def,$(SELFTEST_DIR)/spares_placed.def,/spare_000_buf /s/+ FIXED/+ PLACED/)
	$(call selftest,$@,fail,1 spare cells or ties are not FIXED$(comma) first spare_000_buf,\
	  $(call SPARE_CASE,$(SELFTEST_DIR)/spares_placed.def))

selftest-spares-output:
	$(call bad_copy,$(SPARE_CASES)/spares.def,$(SELFTEST_DIR)/spares_output.def,s/( u_gate.u_cell GATE )/& ( spare_000_inv_a Y )/)
	$(call selftest,$@,fail,spare_000_inv_a output Y drives u_enable Y,\
	  $(call SPARE_CASE,$(SELFTEST_DIR)/spares_output.def))

selftest-spares-none:
	$(call bad_copy,$(SPARE_CASES)/spares.def,$(SELFTEST_DIR)/spares_none.def,/^    - spare_/d;s/ ( spare_[a-z_0-9]* [A-Z_0-9]* )//g)
	$(call selftest,$@,fail,check_spares FAIL: no spare cells,\
	  $(call SPARE_CASE,$(SELFTEST_DIR)/spares_none.def))

selftest-spares-cut:
	$(call bad_copy,$(SPARE_CASES)/spares.def,$(SELFTEST_DIR)/spares_cut.def,/^END NETS/$(comma)$$d)
	$(call selftest,$@,fail,ends before END NETS,\
	  $(call SPARE_CASE,$(SELFTEST_DIR)/spares_cut.def))

selftest-spares-map:
	$(call selftest,$@,pass,48 cells in 3 groups,\
	  $(SPARES_PYTHON) scripts/spare_map.py $(SPARE_CASES)/spares.def --out $(SELFTEST_DIR)/spare_map.csv)

spares-selftest:
	@$(CHECKS_MAKE) -k $(SPARES_SELFTESTS)
