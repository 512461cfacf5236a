# BIST and TAP runs of the bench on the final netlists, and the four-state reset check
include tools/verify.mk

VERIFY_QUADRANT_NETLIST ?= build/cgp_quadrant/layout/final.v
VERIFY_TOP_NETLIST ?= build/cgp_top/layout/final.v
VERIFY_DIR ?= build/verify
VERIFY_NETLISTS = --top $(VERIFY_TOP_NETLIST) --quadrant $(VERIFY_QUADRANT_NETLIST)

.PHONY: netlist-bist netlist-bist-bad xcheck xcheck-bad xcheck-netlist xcheck-synth

# both levels together: the top's netlist with four copies of the partition's
netlist-bist: $(VERIFY_TOP_NETLIST) $(VERIFY_QUADRANT_NETLIST)
	tests/netlist/run.py --simulator "$(SIM_CMD) $(SIM_NETLIST_OPTIONS)" $(VERIFY_NETLISTS) \
	  --work $(VERIFY_DIR)/netlist --test bist_tap --test bist_axi

# the run must fail with one bit of one lookup bank stuck at 1
netlist-bist-bad: $(VERIFY_TOP_NETLIST) $(VERIFY_QUADRANT_NETLIST)
	tests/netlist/run.py --simulator "$(SIM_CMD) $(SIM_NETLIST_OPTIONS)" $(VERIFY_NETLISTS) \
	  --work $(VERIFY_DIR)/netlist_bad --test bist_axi --stuck-bit 63; test $$? -eq 1

# no control output of cgp_top unknown after the resets, in both release orders
xcheck:
	tests/xcheck/run.py --simulator "$(SIM_CMD)" --work $(VERIFY_DIR)/xcheck; first=$$?; \
	tests/xcheck/run.py --simulator "$(SIM_CMD)" --work $(VERIFY_DIR)/xcheck_tck_late --order tck-late; \
	second=$$?; test $$first -eq 0 -a $$second -eq 0

xcheck-netlist: $(VERIFY_TOP_NETLIST) $(VERIFY_QUADRANT_NETLIST)
	tests/xcheck/run.py --simulator "$(SIM_CMD) $(SIM_NETLIST_OPTIONS)" $(VERIFY_NETLISTS) \
	  --work $(VERIFY_DIR)/xcheck_netlist; first=$$?; \
	tests/xcheck/run.py --simulator "$(SIM_CMD) $(SIM_NETLIST_OPTIONS)" $(VERIFY_NETLISTS) \
	  --work $(VERIFY_DIR)/xcheck_netlist_tck_late --order tck-late; \
	second=$$?; test $$first -eq 0 -a $$second -eq 0

# the late tck order on the synthesized netlists, since the RTL's if statements
# turn its unknown BIST start into a known one
xcheck-synth: $(TOP_SYNTH)/cgp_top.v $(QUADRANT_SYNTH)/cgp_quadrant.v
	tests/xcheck/run.py --simulator "$(SIM_CMD) $(SIM_NETLIST_OPTIONS)" --top $(TOP_SYNTH)/cgp_top.v \
	  --quadrant $(QUADRANT_SYNTH)/cgp_quadrant.v --work $(VERIFY_DIR)/xcheck_synth --order tck-late

# the check must fail when rst_n is never asserted
xcheck-bad:
	tests/xcheck/run.py --simulator "$(SIM_CMD)" --work $(VERIFY_DIR)/xcheck_bad --skip-reset rst_n; test $$? -eq 1
