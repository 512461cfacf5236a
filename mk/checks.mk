# flat timing of the whole hierarchy, the clock tree across levels and the Vt mix, on the final layouts
FINAL_QUADRANT_NETLIST ?= build/cgp_quadrant/layout/final.v
FINAL_TOP_NETLIST ?= build/cgp_top/layout/final.v
FINAL_QUADRANT_SPEF ?= build/cgp_quadrant/layout/final.spef
FINAL_TOP_SPEF ?= build/cgp_top/layout/final.spef
FLAT_DIR ?= build/flat
FLAT_MODES ?= func shift capture mbist
FLAT_CORNERS ?= slow typical fast
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

.PHONY: flat-timing check-clock-tree check-clock-tree-bad check-vt-mix check-vt-mix-bad

# one session a mode and corner; the report and the flops' clock arrival come out together
$(FLAT_DIR)/%.rpt: $(FINAL_TOP_NETLIST) $(FINAL_QUADRANT_NETLIST) $(FINAL_TOP_SPEF) $(FINAL_QUADRANT_SPEF) \
  scripts/flat_timing.tcl $(wildcard constraints/cgp_top/*.sdc)
	mkdir -p $(@D)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_SDC_DIR=constraints/cgp_top \
	  FLAT_TOP_NETLIST=$(FINAL_TOP_NETLIST) FLAT_QUADRANT_NETLIST=$(FINAL_QUADRANT_NETLIST) \
	  FLAT_TOP_SPEF=$(FINAL_TOP_SPEF) FLAT_QUADRANT_SPEF=$(FINAL_QUADRANT_SPEF) \
	  FLAT_REPORT=$@ FLAT_LATENCY=$(@D)/$*.lat FLAT_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }

$(FLAT_DIR)/%.lat: $(FLAT_DIR)/%.rpt
	test -s $@

# setup and hold of every mode and corner, against the open items
flat-timing: $(addprefix $(FLAT_DIR)/,$(addsuffix .rpt,$(FLAT_SESSIONS)))
	python3 scripts/check_placed_timing.py --stage flat $(foreach session,$(FLAT_SESSIONS),--level $(session)=$(FLAT_DIR)/$(session).rpt)

# insertion, skew and order of the clocks in every mode and corner
check-clock-tree: $(addprefix $(FLAT_DIR)/,$(addsuffix .lat,$(FLAT_SESSIONS)))
	python3 scripts/check_clock_tree.py --output $(FLAT_DIR)/clock_tree.rpt \
	  $(foreach corner,$(FLAT_CORNERS),--corner $(corner)=$(FLAT_DIR)/func_$(corner).lat) \
	  $(foreach session,$(filter-out func_%,$(FLAT_SESSIONS)),--corner $(session)=$(FLAT_DIR)/$(session).lat)

# the check must fail on a tree that breaks eight of its limits, whatever the open items list
check-clock-tree-bad:
	mkdir -p $(FLAT_DIR)
	python3 scripts/check_clock_tree.py --pending /dev/null --output $(FLAT_DIR)/clock_tree_bad.rpt \
	  --corner slow=tests/cases/clock_tree_bad.lat; test $$? -eq 1
	test $$(grep -c "^FAIL clock_" $(FLAT_DIR)/clock_tree_bad.rpt) -eq 8

check-vt-mix: $(FINAL_QUADRANT_NETLIST) $(FINAL_TOP_NETLIST)
	python3 scripts/check_vt_mix.py --level cgp_quadrant=$(FINAL_QUADRANT_NETLIST) --level cgp_top=$(FINAL_TOP_NETLIST)

# the check must fail on a netlist over the SLVT share once its tap, fill and decap cells are left out
check-vt-mix-bad:
	mkdir -p $(FLAT_DIR)
	python3 scripts/check_vt_mix.py --pending /dev/null --level cgp_quadrant=tests/cases/vt_mix_bad.v \
	  | tee $(FLAT_DIR)/vt_mix_bad.txt; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL cgp_quadrant: SLVT 30.0% of 10 standard cells" $(FLAT_DIR)/vt_mix_bad.txt
