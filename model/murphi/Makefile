# runs both models at two and at one cached frame per core
RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
OUT ?= ../../build/murphi

MODELS := stack_protocol stack_pipeline
SIZES := 2 1
RUNS := $(foreach m,$(MODELS),$(foreach s,$(SIZES),$(OUT)/$(m)_cf$(s).log)) $(OUT)/stack_pipeline_deep.log

.PHONY: all clean
.DELETE_ON_ERROR:
all: $(RUNS)
	@grep -H "states, " $(RUNS)
	@for log in $(RUNS); do grep -q "No error found" $$log || { echo "$$log: failed"; exit 1; }; done

$(OUT)/%.log: $(OUT)/%
	$(abspath $<) > $@ 2>&1 || (tail -40 $@; false)
	grep -q "No error found" $@

.SECONDARY:
$(OUT)/%: $(OUT)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(OUT)/%.c: $(OUT)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

# the cached frame count is the first constant of each model
$(OUT)/stack_protocol_cf%.m: stack_protocol.m
	@mkdir -p $(OUT)
	sed 's/^  CACHED_FRAMES: .*/  CACHED_FRAMES: $*;/' $< > $@

$(OUT)/stack_pipeline_cf%.m: stack_pipeline.m
	@mkdir -p $(OUT)
	sed 's/^  CACHED_FRAMES: .*/  CACHED_FRAMES: $*;/' $< > $@

# four frames deep with a single function ID, so that refills and drains of both cores meet
$(OUT)/stack_pipeline_deep.m: stack_pipeline.m
	@mkdir -p $(OUT)
	sed 's/^  MAX_DEPTH: .*/  MAX_DEPTH: 4;/; s/^      head.id := v;/      head.id := 0;/' $< > $@

clean:
	rm -rf $(OUT)
