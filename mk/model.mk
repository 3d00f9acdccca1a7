MODEL_SRC ?= model/murphi
MODEL_DIR ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur
MODELS := ofe_messages ofe_pipeline

# rumur is the Debian package of the same name; the verifiers need -mcx16 for their lock-free set.
# Every call regenerates and reruns the models, so a missing tool never passes on old logs.
.PHONY: model model-always
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODELS)))
	@for name in $(MODELS); do printf '%s: ' $$name; grep -E '^\s+[0-9]+ states' $(MODEL_DIR)/$$name.log; done
	@echo 'model: every model passes'

$(MODEL_DIR)/%.c: $(MODEL_SRC)/%.m model-always
	@command -v $(RUMUR) > /dev/null || { echo 'model: $(RUMUR) is not installed (apt-get install rumur)' >&2; exit 1; }
	@mkdir -p $(@D)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	@command -v $(CC) > /dev/null || { echo 'model: no C compiler ($(CC))' >&2; exit 1; }
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run passes only when it finishes in time and reports no error.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%
	@echo "model: checking $*"
	@timeout $(MODEL_TIMEOUT) $< > $@.run 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "model: $* ran past $(MODEL_TIMEOUT) s" >&2; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then \
	    grep -A40 'error trace' $@.run | head -60; echo "model: $* failed" >&2; exit 1; fi
	@grep -qE '^\s+[0-9]+ states' $@.run || { echo "model: $* printed no state count" >&2; exit 1; }
	@mv $@.run $@

model-always:
