# ============================================================================
# model.mk   Model checks of the page protocol and page-table pipeline
# ============================================================================

MODEL_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/model
MODELS      := page_protocol page_table_pipeline

.PHONY: model model-seeded model-tool

model-tool:
	@command -v rumur > /dev/null || { echo "model: rumur is missing (Debian package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }

# ---- Both models, each within five minutes ----
model: model-tool
	@status=0; \
	for m in $(MODELS); do \
	  $(MODEL_DIR)/check.sh $(MODEL_DIR)/$$m.m $(MODEL_BUILD) || status=1; \
	done; \
	exit $$status

# ---- Known bugs, each of which a model must find ----
model-seeded: model-tool
	@status=0; \
	for s in $(MODEL_DIR)/seeds/protocol_*.patch; do \
	  $(MODEL_DIR)/check.sh $(MODEL_DIR)/page_protocol.m $(MODEL_BUILD)/seed $$s || status=1; \
	done; \
	for s in $(MODEL_DIR)/seeds/pipeline_*.patch; do \
	  $(MODEL_DIR)/check.sh $(MODEL_DIR)/page_table_pipeline.m $(MODEL_BUILD)/seed $$s || status=1; \
	done; \
	exit $$status
