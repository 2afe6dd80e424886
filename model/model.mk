# Murphi models of the miss tracker, checked with rumur (run outside CI)

MODEL_DIR     ?= build/model
MODEL_THREADS ?= 4
MODELS        := model/eac_msg.m model/eac_pipe.m

.PHONY: model check-model-fails

# Both models run even if the first fails
model:
	@status=0; \
	for m in $(MODELS); do \
	  MODEL_THREADS=$(MODEL_THREADS) model/run_model.sh $(MODEL_DIR) $$m || status=1; \
	done; \
	exit $$status

# Every check of the models is seen to fail on a broken rule
check-model-fails:
	MODEL_THREADS=$(MODEL_THREADS) model/check_fails.py $(MODEL_DIR)/mutants
