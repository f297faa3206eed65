# ============================================================================
# sim.mk   Testbench runs with Poppy
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

SIM_DIR     ?= build/tb/sim
TEST        ?= workload
SEED        ?= 1
PERIOD_NS   ?= 8.333
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 600
SIM_ARGS    ?=

KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DESIGN_KEY   = python3 -c "import json, sys; d = json.load(open('design.json')); print(' '.join(eval(sys.argv[1])))"

RTL_FILES   := $(shell $(DESIGN_KEY) "d['files']")
TB_FILES    := $(shell $(DESIGN_KEY) "d['bench']['files']")

# Kit models are read where the kit is installed and never copied
SIM_MODELS  := -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

SIM_FLAGS   := --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -Itb -Irtl \
               --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache

VLT_FLAGS   := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
               -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
               -j $(SIM_THREADS) --Mdir $(SIM_DIR)/obj --top-module fws_tb -o bench -Itb -Irtl

.PHONY: sim sim-all sim-build sim-fast

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------

sim:
	mkdir -p $(SIM_DIR)
	timeout $(SIM_TIMEOUT) poppy sim $(SIM_FLAGS) $(SIM_MODELS) $(RTL_FILES) $(TB_FILES) \
	  --top fws_tb --seed $(SEED) +test=$(TEST) +seed=$(SEED) $(SIM_ARGS) +period_ns=$(PERIOD_NS) \
	  2>&1 | tee $(SIM_DIR)/$(TEST).log
	grep -qx "BENCH PASS" $(SIM_DIR)/$(TEST).log && ! grep -q "BENCH FAIL" $(SIM_DIR)/$(TEST).log

sim-all:
	mkdir -p $(SIM_DIR)
	python3 -c "import json; [print(r) for r in json.load(open('design.json'))['bench']['plusargs']]" | \
	while read -r run; do \
	  name=$$(echo $$run | tr -d '+' | tr ' =' ',_'); \
	  timeout $(SIM_TIMEOUT) poppy sim $(SIM_FLAGS) $(SIM_MODELS) $(RTL_FILES) $(TB_FILES) \
	    --top fws_tb --seed $(SEED) $$run +period_ns=$(PERIOD_NS) > $(SIM_DIR)/$$name.log 2>&1; \
	  echo "$$name: $$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$$name.log | tail -1)"; \
	done

# ----------------------------------------------------------------------------
# Two-state binary, built once
# ----------------------------------------------------------------------------

sim-build:
	mkdir -p $(SIM_DIR)
	poppy verilate $(VLT_FLAGS) $(SIM_MODELS) $(RTL_FILES) $(TB_FILES) > $(SIM_DIR)/build.log 2>&1

sim-fast:
	timeout $(SIM_TIMEOUT) $(SIM_DIR)/obj/bench +test=$(TEST) +seed=$(SEED) $(SIM_ARGS) +period_ns=$(PERIOD_NS) \
	  2>&1 | tee $(SIM_DIR)/$(TEST).fast.log
	grep -qx "BENCH PASS" $(SIM_DIR)/$(TEST).fast.log && ! grep -q "BENCH FAIL" $(SIM_DIR)/$(TEST).fast.log
