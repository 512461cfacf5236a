# Reindeer-CGP build: synthesis, layout, checks and sign-off of cgp_quadrant and cgp_top
SHELL := /bin/bash
.DELETE_ON_ERROR:

.PHONY: all test ci model signoff
all: synth place

# a stage reruns when the content of an input changes, not its date: each input is named through a stamp
# that is rewritten only when the input's checksum changes, and a new stamp takes the input's own date
STAMP_DIR = build/stamps
content = $(addprefix $(STAMP_DIR)/,$(addsuffix .md5,$(1)))

$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.$$$$; if [ ! -f $@ ]; then mv -f $@.$$$$ $@; touch -r $< $@; \
	  elif cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

.PHONY: FORCE
FORCE:

include tools/tools.mk
include mk/synth.mk
include mk/flow.mk
include tools/equiv.mk
include mk/checks.mk
include mk/verify.mk
include mk/ir.mk
include mk/handoff.mk
include mk/formal.mk

# model, loader and macro tests
test:
	python3 -m pytest -q tests
	tests/march/run.sh
	tests/stack_unit/run.sh
	tests/bridge_reset/run.sh

# landing checks
ci:
	scripts/ci_steps.sh

# protocol models, outside CI
model:
	$(MAKE) -C model/murphi

# both levels rebuilt to GDS, every check of the sign-off tool, partition first, and the project's own checks.
# Each level's whole run writes its figures to runs/signoff.csv. The levels can also be run one at a time
# (make signoff-quadrant, then make signoff-top), since the top's levels check reads the partition's own run.
SIGNOFF_JOBS ?= 8
.PHONY: signoff-quadrant signoff-top signoff-checks
signoff: final
	$(MAKE) signoff-quadrant
	$(MAKE) signoff-top
	$(MAKE) signoff-checks

signoff-quadrant: final-quadrant
	signoff run signoff/cgp_quadrant.toml -j $(SIGNOFF_JOBS) --record

signoff-top: final
	signoff run signoff/cgp_top.toml -j $(SIGNOFF_JOBS) --record

signoff-checks:
	$(MAKE) scan-chains check-scan-shift equiv-quadrant-final equiv-top-final netlist-bist xcheck xcheck-netlist \
	  check-route-drc check-route-timing check-tip-spacing flat-timing check-clock-tree check-vt-mix ir-bist ir-workload
