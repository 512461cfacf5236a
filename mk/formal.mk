# stack unit proofs, outside CI
FORMAL_DIR = build/formal
FORMAL_JOBS = 4
FORMAL_MEMORY_KB = 6000000

# every proof must pass and every bad-input run must fail, which sby checks against the expect option of each
# run, and the summary fails a run that left no status
.PHONY: prove-stack
prove-stack:
	@mkdir -p $(FORMAL_DIR)
	cd tests/formal && ulimit -v $(FORMAL_MEMORY_KB) && TMPDIR=/tmp \
	  sby -f -j $(FORMAL_JOBS) --prefix $(CURDIR)/$(FORMAL_DIR)/stack_unit stack_unit.sby; \
	  result=$$?; cd $(CURDIR) && tests/formal/summary.sh $(FORMAL_DIR)/stack_unit && exit $$result
