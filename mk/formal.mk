# stack unit proofs, outside CI
FORMAL_DIR = build/formal
FORMAL_JOBS = 4
FORMAL_MEMORY_KB = 6000000

# every proof must pass and every bad-input run must fail, which sby checks against the expect option of each
# run, and the summary fails a run that left no status
.PHONY: prove-stack
prove-stack: $(FORMAL_DIR)/survivor_25/cgp_stack_unit.sv
	@mkdir -p $(FORMAL_DIR)
	cd tests/formal && ulimit -v $(FORMAL_MEMORY_KB) && TMPDIR=/tmp \
	  sby -f -j $(FORMAL_JOBS) --prefix $(CURDIR)/$(FORMAL_DIR)/stack_unit stack_unit.sby; \
	  result=$$?; cd $(CURDIR) && tests/formal/summary.sh $(FORMAL_DIR)/stack_unit && exit $$result

# survivor 25 in a scratch copy of the stack unit, which fails if the patch no longer applies to the RTL
$(FORMAL_DIR)/survivor_25/cgp_stack_unit.sv: rtl/quadrant/cgp_stack_unit.sv tests/formal/survivor_25.patch
	@mkdir -p $(@D)
	patch --fuzz=0 --quiet --reject-file=- -o - rtl/quadrant/cgp_stack_unit.sv tests/formal/survivor_25.patch > $@.new
	mv $@.new $@
