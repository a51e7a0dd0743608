# Protocol and performance models

MODEL_BUILD  := build/model
RUMUR_FLAGS  := --threads 4 --deadlock-detection stuck --colour off
MODEL_CFLAGS := -O2 -mcx16
MODEL_LIMIT  := 300

.PHONY: model model-tools model-head-cache model-pipeline model-perf

model: model-head-cache model-pipeline model-perf
	@echo "MODEL PASS"

# Check the tools first, so that a missing one fails the target
model-tools:
	@command -v rumur >/dev/null || { echo "MODEL FAIL: rumur not found (apt package rumur)"; exit 1; }
	@command -v gcc >/dev/null || { echo "MODEL FAIL: gcc not found"; exit 1; }
	@command -v python3 >/dev/null || { echo "MODEL FAIL: python3 not found"; exit 1; }
	@command -v timeout >/dev/null || { echo "MODEL FAIL: timeout not found"; exit 1; }
	mkdir -p $(MODEL_BUILD)

# Head-cell cache message protocol
model-head-cache: model-tools
	@echo "Generating the head-cell cache verifier"
	rumur $(RUMUR_FLAGS) model/head_cache.m -o $(MODEL_BUILD)/head_cache.c
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/head_cache $(MODEL_BUILD)/head_cache.c -lpthread
	@echo "Checking the head-cell cache protocol (log in $(MODEL_BUILD)/head_cache.log)"
	@timeout $(MODEL_LIMIT) $(MODEL_BUILD)/head_cache > $(MODEL_BUILD)/head_cache.log 2>&1; \
	  status=$$?; \
	  grep -E 'cover|No error|error\(s\)|failed|states,' $(MODEL_BUILD)/head_cache.log; \
	  if [ $$status -ne 0 ]; then echo "MODEL FAIL: head_cache (exit $$status, 124 is the time limit)"; exit 1; fi

# Grant-to-reinsertion pipeline
model-pipeline: model-tools
	@echo "Generating the pipeline verifier"
	rumur $(RUMUR_FLAGS) model/sched_pipeline.m -o $(MODEL_BUILD)/sched_pipeline.c
	gcc $(MODEL_CFLAGS) -o $(MODEL_BUILD)/sched_pipeline $(MODEL_BUILD)/sched_pipeline.c -lpthread
	@echo "Checking the partition pipeline (log in $(MODEL_BUILD)/sched_pipeline.log)"
	@timeout $(MODEL_LIMIT) $(MODEL_BUILD)/sched_pipeline > $(MODEL_BUILD)/sched_pipeline.log 2>&1; \
	  status=$$?; \
	  grep -E 'cover|No error|error\(s\)|failed|states,' $(MODEL_BUILD)/sched_pipeline.log; \
	  if [ $$status -ne 0 ]; then echo "MODEL FAIL: sched_pipeline (exit $$status, 124 is the time limit)"; exit 1; fi

# Slot-level performance model
model-perf: model-tools
	python3 model/perf_model.py
