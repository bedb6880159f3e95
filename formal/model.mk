MODEL_BUILD := $(BUILD)/formal
MODELS := messages pipeline
MODEL_FLAGS := --threads 8 --deadlock-detection stuck --pack-state off --set-capacity 2000000000

.PHONY: model
.PRECIOUS: $(MODEL_BUILD)/%.c

# a model that finds an error or runs past five minutes fails the target
model: $(MODELS:%=$(MODEL_BUILD)/%.checker)
	@for name in $(MODELS); do \
	  echo "model $$name"; \
	  if ! timeout 300 $(MODEL_BUILD)/$$name.checker > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    tail -n 40 $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name failed"; \
	    exit 1; \
	  fi; \
	  grep -A2 "State Space Explored" $(MODEL_BUILD)/$$name.log; \
	done

$(MODEL_BUILD)/%.c: formal/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(MODEL_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.checker: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread
