# BIST and TAP runs of the bench on the final netlists, and the four-state reset check
include tools/verify.mk

VERIFY_QUADRANT_NETLIST ?= build/cgp_quadrant/layout/final.v
VERIFY_TOP_NETLIST ?= build/cgp_top/layout/final.v
VERIFY_DIR ?= build/verify
VERIFY_NETLISTS = --top $(VERIFY_TOP_NETLIST) --quadrant $(VERIFY_QUADRANT_NETLIST)

.PHONY: netlist-bist netlist-bist-bad xcheck xcheck-bad xcheck-netlist

# both levels together: the top's netlist with four copies of the partition's
netlist-bist: $(VERIFY_TOP_NETLIST) $(VERIFY_QUADRANT_NETLIST)
	tests/netlist/run.py --simulator "$(SIM_CMD) $(SIM_NETLIST_OPTIONS)" $(VERIFY_NETLISTS) \
	  --work $(VERIFY_DIR)/netlist --test bist_tap --test bist_axi

# the run must fail with one bit of one lookup bank stuck at 1
netlist-bist-bad: $(VERIFY_TOP_NETLIST) $(VERIFY_QUADRANT_NETLIST)
	tests/netlist/run.py --simulator "$(SIM_CMD) $(SIM_NETLIST_OPTIONS)" $(VERIFY_NETLISTS) \
	  --work $(VERIFY_DIR)/netlist_bad --test bist_axi --stuck-bit 63; test $$? -eq 1

# no control output of cgp_top unknown after the resets
xcheck:
	tests/xcheck/run.py --simulator "$(SIM_CMD)" --work $(VERIFY_DIR)/xcheck

xcheck-netlist: $(VERIFY_TOP_NETLIST) $(VERIFY_QUADRANT_NETLIST)
	tests/xcheck/run.py --simulator "$(SIM_CMD) $(SIM_NETLIST_OPTIONS)" $(VERIFY_NETLISTS) \
	  --work $(VERIFY_DIR)/xcheck_netlist

# the check must fail when rst_n is never asserted
xcheck-bad:
	tests/xcheck/run.py --simulator "$(SIM_CMD)" --work $(VERIFY_DIR)/xcheck_bad --skip-reset rst_n; test $$? -eq 1
