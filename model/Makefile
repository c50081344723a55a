BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS = -O2 -mcx16
THREADS = 2
TIME_LIMIT = 300

MODELS = retry replay
VARIANTS = retry-strict-class retry-strict-relearn retry-late-release

.PHONY: all findings clean

# CHECKED MODELS

all: $(MODELS:%=$(BUILD)/%.verifier)
	for model in $(MODELS); do \
	  echo "== $$model"; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$model.verifier > $(BUILD)/$$model.log; \
	  status=$$?; \
	  tail -n 4 $(BUILD)/$$model.log; \
	  test $$status -eq 0 || exit 1; \
	done

# FINDINGS

# Each variant turns on one check that the interface rules do not meet, or
# lifts the bound on a due frame's wait, so it must stop with a counterexample.
findings: $(VARIANTS:%=$(BUILD)/%.verifier)
	for variant in $(VARIANTS); do \
	  echo "== $$variant"; \
	  if timeout $(TIME_LIMIT) $(BUILD)/$$variant.verifier > $(BUILD)/$$variant.log; then \
	    echo "$$variant found no counterexample"; exit 1; \
	  fi; \
	  grep -A 1 -E "failed" $(BUILD)/$$variant.log | head -n 2; \
	done

$(BUILD)/retry-strict-class.m: retry.m | $(BUILD)
	sed 's/^  STRICT_CLASS: false;/  STRICT_CLASS: true;/' $< > $@

$(BUILD)/retry-strict-relearn.m: retry.m | $(BUILD)
	sed 's/^  STRICT_RELEARN: false;/  STRICT_RELEARN: true;/' $< > $@

$(BUILD)/retry-late-release.m: retry.m | $(BUILD)
	sed 's/^  OVERTAKE_MAX: 1; /  OVERTAKE_MAX: 8; /' $< > $@

# BUILD

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
