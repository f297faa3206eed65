# ============================================================================
# revision.mk   Simulator runs of the revision bench
# ============================================================================

REVISION_SIM_TIMEOUT ?= 900
REVISION_SIM         := poppy sim --threads 1 --build-threads 2 --seed 1 -nospecify

# Kit models are read where the kit is installed and never copied
REVISION_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
REVISION_MODELS := +define+FUNCTIONAL \
                   $(REVISION_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(REVISION_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                   $(REVISION_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                   $(REVISION_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(REVISION_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# $(call revision_sim,LOG,DESIGN FILES,PLUSARGS): one run of the bench as a
# single command, whose exit status is the simulator's
revision_sim = timeout $(REVISION_SIM_TIMEOUT) $(REVISION_SIM) --top fws_revision_tb \
               $(REVISION_MODELS) $(2) tests/revision/fws_revision_tb.sv $(3) > $(1) 2>&1
