# Murphi models

MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_NAMES := window_slot bank_pipeline
MODEL_PLANTS := $(basename $(notdir $(wildcard model/murphi/plants/*.sed)))

.PHONY: model model-plants

# Check each model, which must end without an error
model:
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  echo "model $$name: generating and compiling the verifier"; \
	  rumur --threads $(MODEL_THREADS) model/murphi/$$name.m --output $(MODEL_BUILD)/$$name.c || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  echo "model $$name: checking"; \
	  if ! $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    sed -n '/following is the error trace/,$$p' $(MODEL_BUILD)/$$name.log; \
	    echo "model $$name: FAIL (log in $(MODEL_BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  grep -E 'states, .* rules fired' $(MODEL_BUILD)/$$name.log | sed "s/^[[:space:]]*/model $$name: /"; \
	  echo "model $$name: PASS"; \
	done

# Check that each planted protocol fault makes its model fail
model-plants:
	@mkdir -p $(MODEL_BUILD)/plants
	@for plant in $(MODEL_PLANTS); do \
	  name=$$(echo $$plant | sed -E 's/^(window_slot|bank_pipeline)_.*/\1/'); \
	  sed -f model/murphi/plants/$$plant.sed model/murphi/$$name.m > $(MODEL_BUILD)/plants/$$plant.m; \
	  if cmp -s model/murphi/$$name.m $(MODEL_BUILD)/plants/$$plant.m; then \
	    echo "plant $$plant: FAIL (the plant changed nothing)"; \
	    exit 1; \
	  fi; \
	  rumur --threads $(MODEL_THREADS) $(MODEL_BUILD)/plants/$$plant.m --output $(MODEL_BUILD)/plants/$$plant.c || exit 1; \
	  cc -O2 -mcx16 -o $(MODEL_BUILD)/plants/$$plant $(MODEL_BUILD)/plants/$$plant.c -lpthread || exit 1; \
	  if $(MODEL_BUILD)/plants/$$plant > $(MODEL_BUILD)/plants/$$plant.log 2>&1; then \
	    echo "plant $$plant: FAIL (the model did not find it)"; \
	    exit 1; \
	  fi; \
	  reason=$$(grep -A2 'following is the error trace' $(MODEL_BUILD)/plants/$$plant.log | sed -n '3p' | sed 's/^[[:space:]]*//'); \
	  echo "plant $$plant: found ($$reason)"; \
	done
