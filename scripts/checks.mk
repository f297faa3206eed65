# ============================================================================
# checks.mk   Own sign-off checks and their bad-input runs
# ============================================================================

CHECKS_DIR     ?= build/checks
CHECKS_TIMEOUT ?= 1800
CHECKS_PYTHON  ?= openroad -python -exit
CHECKS_TCL     ?= openroad -no_splash -exit -threads 2
CHECKS_SIGNOFF ?= $(or $(SIGNOFF_OUT),build/signoff)/fws
CHECKS_MAKE    := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
comma          := ,

# Layout, netlist, corners and modes as the sign-off configuration names them
CHECKS_TOML    := python3 -c 'import sys, tomllib; data = tomllib.load(open(sys.argv[1], "rb")); print(eval(sys.argv[2]))'
CHECKS_DEF     ?= $(shell $(CHECKS_TOML) signoff/fws.toml '__import__("string").Template(data["files"]["def"]).substitute(data.get("vars", {}))')
CHECKS_NETLIST ?= $(basename $(CHECKS_DEF)).v
CHECKS_IR      ?= $(CHECKS_SIGNOFF)/ir
# Power from the sign-off run that wrote the currents, so an MBIST run's
# currents are read with its own power
CHECKS_POWER   ?= $(dir $(patsubst %/,%,$(CHECKS_IR)))power/instances.tsv
CHECKS_CORNERS ?= $(shell $(CHECKS_TOML) signoff/fws.limits.toml '" ".join(c["name"] for c in data["corner"])')
CHECKS_MODES   ?= $(shell $(CHECKS_TOML) signoff/fws.toml '" ".join(m["name"] + "=" + m["sdc"][0] for m in data["mode"])')

CLOCK_RUNS := $(foreach corner,$(CHECKS_CORNERS),$(foreach mode,$(CHECKS_MODES),check-clocks-$(corner)-$(firstword $(subst =, ,$(mode)))))

.PHONY: own-checks check-em check-taps check-clocks $(CLOCK_RUNS) check-clocks-spacing check-scan-sim check-xcheck check-xcheck-netlist \
        checks-selftest

# ----------------------------------------------------------------------------
# One check with its log and one-line result
# ----------------------------------------------------------------------------

# $(call checks_run,NAME,COMMAND): passes only on exit status 0 with the
# script's own PASS line, so a crash or a time-out fails
define checks_run
	@mkdir -p $(CHECKS_DIR)
	@timeout $(CHECKS_TIMEOUT) $(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	line=$$(grep -E '^check_[a-z]+ (PASS|FAIL)' $(CHECKS_DIR)/$(1).log | tail -n 1); \
	if [ $$status -eq 0 ] && echo "$$line" | grep -q '^check_[a-z]* PASS'; then verdict=PASS; else verdict=FAIL; fi; \
	text=$${line#*: }; [ -n "$$line" ] || text="no result line (exit $$status)"; \
	printf '%-40s %s  %s\n' "$(1)" "$$verdict" "$$text" \
	  | tee $(CHECKS_DIR)/$(1).result; \
	[ $$verdict = PASS ] || { grep '^FAIL' $(CHECKS_DIR)/$(1).log | head -n 10; exit 1; }
endef

# $(call checks_make,NAME,TARGET AND ARGUMENTS): a target of another make
# include, judged by its exit status and summed up by its last line
define checks_make
	@mkdir -p $(CHECKS_DIR)
	@timeout $(CHECKS_TIMEOUT) $(CHECKS_MAKE) $(2) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	line=$$(grep -v '^make.*Error\|^make.*Leaving\|^make.*Entering' $(CHECKS_DIR)/$(1).log | grep . | tail -n 1); \
	if [ $$status -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	printf '%-40s %s  %s\n' "$(1)" "$$verdict" "$${line:-no output (exit $$status)}" \
	  | tee $(CHECKS_DIR)/$(1).result; \
	[ $$verdict = PASS ]
endef

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-em:
	$(call checks_run,check_em,$(CHECKS_PYTHON) scripts/check_em.py $(CHECKS_DEF) $(CHECKS_IR) --power $(CHECKS_POWER))

check-taps:
	$(call checks_run,check_taps,$(CHECKS_PYTHON) scripts/check_taps.py $(CHECKS_DEF))

# The mean arrival of clk at its registers is bounded at the slow corner in
# func, where the port budgets and the macro leads are counted
CLOCK_MEAN_CORNER ?= slow_1p08V_125C-func
CLOCK_MEAN_LIMIT  ?= clk 2.2

# $(call clock_run,CORNER,MODE=SDC)
define clock_run
check-clocks-$(1)-$(firstword $(subst =, ,$(2))):
	$$(call checks_run,check_clocks_$(1)_$(firstword $(subst =, ,$(2))),env CLOCK_DEF=$(CHECKS_DEF) \
	  CLOCK_CORNER=$(1) CLOCK_SDC=$(lastword $(subst =, ,$(2))) \
	  CLOCK_MEAN_LIMIT="$(if $(filter $(CLOCK_MEAN_CORNER),$(1)-$(firstword $(subst =, ,$(2)))),$(CLOCK_MEAN_LIMIT),none)" \
	  CLOCK_SPEF=$(CHECKS_SIGNOFF)/parasitics/$(1).spef $(CHECKS_TCL) scripts/check_clocks.tcl)
endef
$(foreach corner,$(CHECKS_CORNERS),$(foreach mode,$(CHECKS_MODES),$(eval $(call clock_run,$(corner),$(mode)))))

check-clocks:
	@$(CHECKS_MAKE) -k $(CLOCK_RUNS)

# The trunks' spacing to their neighbours depends on the layout alone, so it
# runs once, not per corner and mode
check-clocks-spacing:
	$(call checks_run,check_clocks_spacing,env CLOCK_SPACING=1 CLOCK_DEF=$(CHECKS_DEF) $(CHECKS_TCL) scripts/check_clocks.tcl)

check-scan-sim:
	$(call checks_make,scan_sim,scan-sim NETLIST=$(CHECKS_NETLIST))

check-xcheck:
	$(call checks_make,xcheck,xcheck)

check-xcheck-netlist:
	$(call checks_make,xcheck_netlist,xcheck-netlist NETLIST=$(CHECKS_NETLIST))

# Every check runs even when an earlier one fails, and each leaves one line
# in the summary
own-checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/*.result $(CHECKS_DIR)/summary.txt
	@$(CHECKS_MAKE) -k check-em check-taps $(CLOCK_RUNS) check-clocks-spacing check-spares check-scan-sim check-xcheck check-xcheck-netlist; \
	status=$$?; \
	for name in check_em check_taps $(subst -,_,$(CLOCK_RUNS)) check_clocks_spacing check_spares scan_sim xcheck xcheck_netlist; do \
	  if [ -f $(CHECKS_DIR)/$$name.result ]; then cat $(CHECKS_DIR)/$$name.result; \
	  else printf '%-40s %s  %s\n' $$name FAIL "did not run"; fi; \
	done > $(CHECKS_DIR)/summary.txt; \
	echo; echo "summary in $(CHECKS_DIR)/summary.txt"; cat $(CHECKS_DIR)/summary.txt; \
	! grep -q ' FAIL ' $(CHECKS_DIR)/summary.txt && [ $$status -eq 0 ]

# ----------------------------------------------------------------------------
# Bad-input runs
# ----------------------------------------------------------------------------

SELFTEST_DIR := $(CHECKS_DIR)/selftest
CHECK_CASES  := tests/cases/checks
EM_CASE       = $(CHECKS_PYTHON) scripts/check_em.py $(CHECK_CASES)/grid.def $(1) --power $(or $(2),$(CHECK_CASES)/power.tsv)
CLOCK_CASE    = env CLOCK_CORNER=slow_1p08V_125C CLOCK_SPEF=none CLOCK_DEF=$(1) CLOCK_SDC=$(2) CLOCK_TRUNK_PORTS=clk \
                $(CHECKS_TCL) scripts/check_clocks.tcl
SPACING_CASE  = env CLOCK_SPACING=1 CLOCK_DEF=$(1) CLOCK_TRUNK_PORTS=clk $(CHECKS_TCL) scripts/check_clocks.tcl

SELFTEST_CASES := selftest-em-good selftest-em-over selftest-em-parallel selftest-em-unplaced \
                  selftest-em-missing selftest-em-header selftest-em-pin-power selftest-em-pin-missing \
                  selftest-em-pin-row selftest-em-pin-cross \
                  selftest-taps-good selftest-taps-narrow selftest-taps-keepout selftest-taps-count \
                  selftest-clocks-good selftest-clocks-mean selftest-clocks-trunk selftest-clocks-repeater \
                  selftest-clocks-slew selftest-clocks-lead \
                  selftest-clocks-spacing-good selftest-clocks-spacing-wire selftest-clocks-spacing-patch \
                  selftest-clocks-spacing-strap selftest-clocks-spacing-fill selftest-clocks-spacing-access

.PHONY: $(SELFTEST_CASES)

# $(call selftest,NAME,pass|fail,PATTERN,COMMAND): the run must end as
# expected and print PATTERN, so a bad copy that fails for another reason
# is caught
define selftest
	@mkdir -p $(SELFTEST_DIR)
	@timeout 600 $(4) > $(SELFTEST_DIR)/$(1).log 2>&1; status=$$?; \
	if [ $(2) = pass ]; then [ $$status -eq 0 ]; else [ $$status -ne 0 ]; fi; expected=$$?; \
	if [ $$expected -eq 0 ] && grep -q -E "$(3)" $(SELFTEST_DIR)/$(1).log; then \
	  echo "$(1): $(if $(filter pass,$(2)),passes,fails) as it should (exit $$status)"; \
	else \
	  echo "$(1): should $(2) with \"$(3)\", exit $$status"; \
	  grep -E '^FAIL|check_' $(SELFTEST_DIR)/$(1).log | head -n 5; exit 1; \
	fi
endef

# $(call bad_copy,GOOD,BAD,SED SCRIPT): a copy that must differ from the good
# case, so a sed that no longer matches is caught
define bad_copy
	@mkdir -p $(dir $(2))
	@sed -e '$(3)' $(1) > $(2)
	@! cmp -s $(1) $(2) || { echo "bad copy $(2) equals $(1)"; exit 1; }
endef

selftest-em-good:
	$(call selftest,$@,pass,worst 81.2% of the derated limit$(comma) on Metal1 at VDD,\
	  $(call EM_CASE,$(CHECK_CASES)/ir))

selftest-em-over:
	@mkdir -p $(SELFTEST_DIR)/em_over
	@cp $(CHECK_CASES)/ir/VSS.current.csv $(SELFTEST_DIR)/em_over/
	$(call bad_copy,$(CHECK_CASES)/ir/VDD.current.csv,$(SELFTEST_DIR)/em_over/VDD.current.csv,2s/2.000e-02$$/6.000e-02/)
	$(call selftest,$@,fail,TopMetal2 at 111.6% of its derated limit,\
	  $(call EM_CASE,$(SELFTEST_DIR)/em_over))

# Two rows side by side in one strap, each under the limit and over it together
selftest-em-parallel:
	@mkdir -p $(SELFTEST_DIR)/em_parallel
	@cp $(CHECK_CASES)/ir/VSS.current.csv $(SELFTEST_DIR)/em_parallel/
	$(call bad_copy,$(CHECK_CASES)/ir/VDD.current.csv,$(SELFTEST_DIR)/em_parallel/VDD.current.csv,s/80.0000$(comma)1.600e-02$$/80.0000$(comma)2.400e-02/)
	$(call selftest,$@,fail,TopMetal1 at 114.3% of its derated limit,\
	  $(call EM_CASE,$(SELFTEST_DIR)/em_parallel))

selftest-em-unplaced:
	@mkdir -p $(SELFTEST_DIR)/em_unplaced
	@cp $(CHECK_CASES)/ir/VSS.current.csv $(SELFTEST_DIR)/em_unplaced/
	$(call bad_copy,$(CHECK_CASES)/ir/VDD.current.csv,$(SELFTEST_DIR)/em_unplaced/VDD.current.csv,$$aTopMetal2$(comma)395.0$(comma)5.0$(comma)TopMetal2$(comma)395.0$(comma)9.0$(comma)1.0e-03)
	$(call selftest,$@,fail,1 rows lie on no VDD shape,\
	  $(call EM_CASE,$(SELFTEST_DIR)/em_unplaced))

selftest-em-missing:
	@mkdir -p $(SELFTEST_DIR)/em_missing
	@rm -f $(SELFTEST_DIR)/em_missing/*.csv
	@cp $(CHECK_CASES)/ir/VDD.current.csv $(SELFTEST_DIR)/em_missing/
	$(call selftest,$@,fail,no current report for VSS,\
	  $(call EM_CASE,$(SELFTEST_DIR)/em_missing))

selftest-em-header:
	@mkdir -p $(SELFTEST_DIR)/em_header
	@cp $(CHECK_CASES)/ir/VSS.current.csv $(SELFTEST_DIR)/em_header/
	$(call bad_copy,$(CHECK_CASES)/ir/VDD.current.csv,$(SELFTEST_DIR)/em_header/VDD.current.csv,1s/Current/Power/)
	$(call selftest,$@,fail,header is,\
	  $(call EM_CASE,$(SELFTEST_DIR)/em_header))

selftest-em-pin-power:
	$(call bad_copy,$(CHECK_CASES)/power.tsv,$(SELFTEST_DIR)/em_pin_power.tsv,/^drive_buffer/s/6.0e-06$$/1.2e-04/)
	$(call selftest,$@,fail,drive_buffer .sg13g2_buf_1. draws 100.00 uA$(comma) 142.9% of the derated limit,\
	  $(call EM_CASE,$(CHECK_CASES)/ir,$(SELFTEST_DIR)/em_pin_power.tsv))

selftest-em-pin-missing:
	$(call bad_copy,$(CHECK_CASES)/power.tsv,$(SELFTEST_DIR)/em_pin_missing.tsv,/^drive_inverter/d)
	$(call selftest,$@,fail,1 instances are missing from the power report$(comma) first drive_inverter,\
	  $(call EM_CASE,$(CHECK_CASES)/ir,$(SELFTEST_DIR)/em_pin_missing.tsv))

# The pin row into the stub of drive_buffer passes only at the rail's width,
# which it takes while the rail beside it carries the same current
selftest-em-pin-row:
	@mkdir -p $(SELFTEST_DIR)/em_pin_row
	@cp $(CHECK_CASES)/ir/VSS.current.csv $(SELFTEST_DIR)/em_pin_row/
	$(call bad_copy,$(CHECK_CASES)/ir/VDD.current.csv,$(SELFTEST_DIR)/em_pin_row/VDD.current.csv,s/202.5000$(comma)150.0000$(comma)8.000e-05$$/202.5000$(comma)150.0000$(comma)7.000e-05/)
	$(call selftest,$@,fail,1 solver rows on Metal1 pins over the derated limit$(comma) worst 109.9%,\
	  $(call EM_CASE,$(SELFTEST_DIR)/em_pin_row))

# A pin row that crosses the rail between the stubs of two cells, one in
# each row, with more current than the rail's rows beside it carry: the
# excess is not the rail's, so the row is judged at the stub's width
# (at the rail's width it would pass)
selftest-em-pin-cross:
	@mkdir -p $(SELFTEST_DIR)/em_pin_cross/ir
	@cp $(CHECK_CASES)/ir/VSS.current.csv $(SELFTEST_DIR)/em_pin_cross/ir/
	$(call bad_copy,$(CHECK_CASES)/grid.def,$(SELFTEST_DIR)/em_pin_cross/grid.def,s/^COMPONENTS 3 ;/COMPONENTS 4 ;/;s/^\(    - drive_buffer sg13g2_buf_1 .*\)$$/\1\n    - upper_buffer sg13g2_buf_1 + PLACED ( 200000 150000 ) FS ;/;s/( drive_buffer VDD )/( drive_buffer VDD ) ( upper_buffer VDD )/;s/( drive_buffer VSS )/( drive_buffer VSS ) ( upper_buffer VSS )/)
	$(call bad_copy,$(CHECK_CASES)/power.tsv,$(SELFTEST_DIR)/em_pin_cross/power.tsv,$$aupper_buffer\tsg13g2_buf_1\t4.0e-06\t2.0e-06\t1.0e-10\t6.0e-06)
	$(call bad_copy,$(CHECK_CASES)/ir/VDD.current.csv,$(SELFTEST_DIR)/em_pin_cross/ir/VDD.current.csv,$$aMetal1$(comma)200.9000$(comma)149.6650$(comma)Metal1$(comma)200.9000$(comma)150.5000$(comma)9.600e-05)
	$(call selftest,$@,fail,1 solver rows on Metal1 pins over the derated limit$(comma) worst 13,\
	  $(CHECKS_PYTHON) scripts/check_em.py $(SELFTEST_DIR)/em_pin_cross/grid.def $(SELFTEST_DIR)/em_pin_cross/ir \
	    --power $(SELFTEST_DIR)/em_pin_cross/power.tsv)

selftest-taps-good:
	$(call selftest,$@,pass,check_taps PASS,$(CHECKS_PYTHON) scripts/check_taps.py $(CHECK_CASES)/grid.def)

selftest-taps-narrow:
	$(call bad_copy,$(CHECK_CASES)/grid.def,$(SELFTEST_DIR)/taps_narrow.def,s/( -6000 -14000 ) ( 6000 14000 ) + FIXED ( 350000 186000 )/( -4000 -14000 ) ( 4000 14000 ) + FIXED ( 350000 186000 )/)
	$(call selftest,$@,fail,is 8.00 um wide,$(CHECKS_PYTHON) scripts/check_taps.py $(SELFTEST_DIR)/taps_narrow.def)

selftest-taps-keepout:
	$(call bad_copy,$(CHECK_CASES)/grid.def,$(SELFTEST_DIR)/taps_keepout.def,s/( 50000 100000 ) ( 50000 200000 )/( 50000 20000 ) ( 50000 200000 )/)
	$(call selftest,$@,fail,VDD shapes on TopMetal1 inside the keep-out,\
	  $(CHECKS_PYTHON) scripts/check_taps.py $(SELFTEST_DIR)/taps_keepout.def)

selftest-taps-count:
	$(call bad_copy,$(CHECK_CASES)/grid.def,$(SELFTEST_DIR)/taps_count.def,/FIXED ( 370000 186000 )/d)
	$(call selftest,$@,fail,VSS has 2 taps on the north edge,\
	  $(CHECKS_PYTHON) scripts/check_taps.py $(SELFTEST_DIR)/taps_count.def)

selftest-clocks-good:
	$(call selftest,$@,pass,check_clocks PASS,$(call CLOCK_CASE,$(CHECK_CASES)/clock.def,$(CHECK_CASES)/clock.sdc))

# A bound on the mean arrival below the case's own
selftest-clocks-mean:
	$(call selftest,$@,fail,clock clk mean arrival .* ns at the registers$(comma) over the 0.010 ns limit,\
	  env CLOCK_MEAN_LIMIT="clk 0.010" $(call CLOCK_CASE,$(CHECK_CASES)/clock.def,$(CHECK_CASES)/clock.sdc))

selftest-clocks-trunk:
	$(call bad_copy,$(CHECK_CASES)/clock.def,$(SELFTEST_DIR)/clock_trunk.def,s/NEW Metal5 ( 500000 12000 )/NEW Metal5 TAPER ( 500000 12000 )/)
	$(call selftest,$@,fail,on Metal5 at 0.200 um wide,\
	  $(call CLOCK_CASE,$(SELFTEST_DIR)/clock_trunk.def,$(CHECK_CASES)/clock.sdc))

# A root buffer that only repeats the clock does not end the trunk
selftest-clocks-repeater:
	$(call bad_copy,$(CHECK_CASES)/clock.def,$(SELFTEST_DIR)/clock_repeater.def,s/( clkbuf_r A ) + USE CLOCK + NONDEFAULTRULE clock_trunk/( clkbuf_r A ) + USE CLOCK/)
	$(call selftest,$@,fail,trunk net clk_spine has no non-default rule,\
	  $(call CLOCK_CASE,$(SELFTEST_DIR)/clock_repeater.def,$(CHECK_CASES)/clock.sdc))

selftest-clocks-slew:
	$(call bad_copy,$(CHECK_CASES)/clock.sdc,$(SELFTEST_DIR)/clock_slew.sdc,s/-clock_path 0.5/-clock_path 0.01/)
	$(call selftest,$@,fail,over the 10 ps limit,\
	  $(call CLOCK_CASE,$(CHECK_CASES)/clock.def,$(SELFTEST_DIR)/clock_slew.sdc))

selftest-clocks-lead:
	$(call bad_copy,$(CHECK_CASES)/clock.def,$(SELFTEST_DIR)/clock_lead.def,s/ ( macro_clock A )//;s/( clkbuf_2 X )/( clkbuf_2 X ) ( macro_clock A )/)
	$(call selftest,$@,fail,after its slice,\
	  $(call CLOCK_CASE,$(SELFTEST_DIR)/clock_lead.def,$(CHECK_CASES)/clock.sdc))

# Neighbours at twice the minimum spacing pass, at 0.42 um edge to edge and
# at 0.424 um corner to corner
selftest-clocks-spacing-good:
	$(call selftest,$@,pass,check_clocks PASS: trunk spacing of clk$(comma) 2 nets.*nearest neighbour 0.420 um,\
	  $(call SPACING_CASE,$(CHECK_CASES)/clock_spacing.def))

selftest-clocks-spacing-wire:
	$(call bad_copy,$(CHECK_CASES)/clock_spacing.def,$(SELFTEST_DIR)/clock_spacing_wire.def,s/( 500720 2000 ) ( 500720 10000 )/( 500600 2000 ) ( 500600 10000 )/)
	$(call selftest,$@,fail,trunk clk on Metal4 at \(500.350$(comma) 6.000\): net din at 0.300 um,\
	  $(call SPACING_CASE,$(SELFTEST_DIR)/clock_spacing_wire.def))

# The router's patches are read from the DEF text
selftest-clocks-spacing-patch:
	$(call bad_copy,$(CHECK_CASES)/clock_spacing.def,$(SELFTEST_DIR)/clock_spacing_patch.def,s/RECT ( -100 620 100 900 )/RECT ( -100 500 100 900 )/)
	$(call selftest,$@,fail,trunk clk_spine on Metal5 at \(540.000$(comma) 24.350\): net q0 at 0.300 um,\
	  $(call SPACING_CASE,$(SELFTEST_DIR)/clock_spacing_patch.def))

# A strap over the trunk touches it: distance 0
selftest-clocks-spacing-strap:
	$(call bad_copy,$(CHECK_CASES)/clock_spacing.def,$(SELFTEST_DIR)/clock_spacing_strap.def,s/( 480000 15000 ) ( 580000 15000 )/( 480000 12600 ) ( 580000 12600 )/)
	$(call selftest,$@,fail,trunk clk on Metal5 at .*: VDD strap at 0.000 um,\
	  $(call SPACING_CASE,$(SELFTEST_DIR)/clock_spacing_strap.def))

checks-selftest:
	@$(CHECKS_MAKE) -k $(SELFTEST_CASES) $(SPARES_SELFTESTS)

selftest-clocks-spacing-fill:
	$(call bad_copy,$(CHECK_CASES)/clock_spacing.def,$(SELFTEST_DIR)/clock_spacing_fill.def,s/RECT ( 505000 12620 ) ( 506000 13620 )/RECT ( 505000 12500 ) ( 506000 13500 )/)
	$(call selftest,$@,fail,trunk clk on Metal5 at .*: fill at 0.300 um,\
	  $(call SPACING_CASE,$(SELFTEST_DIR)/clock_spacing_fill.def))

# A neighbour at 0.33 um of the router's narrow access piece at the pin of
# the trunk's first buffer: the trunk rule names no exemption at pins
selftest-clocks-spacing-access:
	$(call bad_copy,$(CHECK_CASES)/clock_spacing.def,$(SELFTEST_DIR)/clock_spacing_access.def,s/NEW Metal4 ( 521000 12000 ) ( 521000 20800 )/NEW Metal4 ( 521000 12000 ) ( 521000 19600 ) NEW Metal4 TAPER ( 521000 19600 ) ( 521000 20800 )/;s/( u_out A ) + USE SIGNAL ;/( u_out A ) + USE SIGNAL + ROUTED Metal4 ( 520500 21375 ) ( 521500 21375 ) ;/)
	$(call selftest,$@,fail,trunk clk on Metal4 at .*: net q2 at 0.330 um,\
	  $(call SPACING_CASE,$(SELFTEST_DIR)/clock_spacing_access.def))
