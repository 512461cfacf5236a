# views for chip integration, from the final layouts of both levels, in build/handoff/LEVEL
HANDOFF_DIR ?= build/handoff
HANDOFF_QUADRANT = $(HANDOFF_DIR)/cgp_quadrant
HANDOFF_TOP = $(HANDOFF_DIR)/cgp_top
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift capture mbist

# $(call level_views,DIR,LEVEL): every file of one level
level_views = $(addprefix $(1)/$(2),.gds .lef .v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _scan.json _scan.txt _pins.txt)

HANDOFF_QUADRANT_FILES = $(call level_views,$(HANDOFF_QUADRANT),cgp_quadrant)
HANDOFF_TOP_FILES = $(call level_views,$(HANDOFF_TOP),cgp_top) $(HANDOFF_TOP)/cgp_top_scan_flat.json \
  $(HANDOFF_TOP)/cgp_top_scan_flat.txt $(HANDOFF_TOP)/cgp_top_clocks.txt

.PHONY: handoff handoff-quadrant handoff-top check-scan-definitions-bad check-clock-figures-bad check-pin-summary-bad
handoff: handoff-quadrant handoff-top
handoff-quadrant: $(HANDOFF_QUADRANT_FILES)
handoff-top: $(HANDOFF_TOP_FILES)

# the layout's own files; ASAP7 has one set of extraction rules, so each corner's SPEF is the one file
$(HANDOFF_QUADRANT)/cgp_quadrant.gds: $(QUADRANT_LAYOUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_QUADRANT)/cgp_quadrant.v $(HANDOFF_QUADRANT)/cgp_quadrant.spef: $(HANDOFF_QUADRANT)/cgp_quadrant.%: $(QUADRANT_LAYOUT)/final.def
	mkdir -p $(@D)
	cp $(QUADRANT_LAYOUT)/final.$* $@

$(HANDOFF_TOP)/cgp_top.gds: $(TOP_LAYOUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/cgp_top.v $(HANDOFF_TOP)/cgp_top.spef: $(HANDOFF_TOP)/cgp_top.%: $(TOP_LAYOUT)/final.def
	mkdir -p $(@D)
	cp $(TOP_LAYOUT)/final.$* $@

$(HANDOFF_DIR)/%_slow.spef $(HANDOFF_DIR)/%_typical.spef $(HANDOFF_DIR)/%_fast.spef: $(HANDOFF_DIR)/%.spef
	ln -sf $(notdir $<) $(HANDOFF_DIR)/$*_slow.spef
	ln -sf $(notdir $<) $(HANDOFF_DIR)/$*_typical.spef
	ln -sf $(notdir $<) $(HANDOFF_DIR)/$*_fast.spef

# the partition's abstract and timing views are those that the top was built and signed off with
$(HANDOFF_QUADRANT)/cgp_quadrant.lef: $(QUADRANT_ABSTRACT)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_QUADRANT)/cgp_quadrant_%.lib: $(QUADRANT_VIEWS)/cgp_quadrant_%.lib
	mkdir -p $(@D)
	cp $< $@

# the top's timing views, one corner a session, with the partitions by their views of the same corner;
# the slow session also writes the abstract
$(HANDOFF_TOP)/cgp_top_%.lib: $(TOP_LAYOUT)/final.def $(QUADRANT_VIEWS)/cgp_quadrant_%.lib $(QUADRANT_ABSTRACT) \
  $(call content,flow/common/handoff.tcl) $(call content,$(wildcard constraints/cgp_top/*.sdc))
	mkdir -p $(@D)
	FLOW_BLOCK=cgp_top FLOW_RESULTS=$(HANDOFF_TOP)/work FLOW_SDC=constraints/cgp_top/func.sdc \
	  FLOW_LAYOUT=$(abspath $(TOP_LAYOUT)) HANDOFF_DIR=$(abspath $(@D)) FLOW_CORNERS=$* \
	  FLOW_BLOCK_LEFS=$(abspath $(QUADRANT_ABSTRACT)) $(foreach corner,$(HANDOFF_CORNERS),\
	  FLOW_BLOCK_LIBS_$(shell echo $(corner) | tr a-z A-Z)=$(abspath $(QUADRANT_VIEWS)/cgp_quadrant_$(corner).lib)) \
	  FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) flow/common/handoff.tcl > $(@D)/views_$*.log 2>&1 || { tail -30 $(@D)/views_$*.log; exit 1; }

$(HANDOFF_TOP)/cgp_top.lef: $(HANDOFF_TOP)/cgp_top_slow.lib
	test -s $@

# each mode's constraints as signed off, with the port budgets resolved on the routed tree
$(HANDOFF_QUADRANT)/cgp_quadrant_%.sdc: $(QUADRANT_LAYOUT)/final.def $(call content,flow/common/handoff_sdc.tcl) \
  $(call content,$(wildcard constraints/cgp_quadrant/*.sdc))
	mkdir -p $(@D)
	FLOW_BLOCK=cgp_quadrant FLOW_RESULTS=$(HANDOFF_QUADRANT)/work FLOW_LAYOUT=$(abspath $(QUADRANT_LAYOUT)) \
	  HANDOFF_DIR=$(abspath $(@D)) HANDOFF_MODE=$* FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) flow/common/handoff_sdc.tcl > $(@D)/sdc_$*.log 2>&1 || { tail -30 $(@D)/sdc_$*.log; exit 1; }

$(HANDOFF_TOP)/cgp_top_%.sdc: $(TOP_LAYOUT)/final.def $(QUADRANT_LIB_SLOW) $(QUADRANT_LIB_FAST) $(QUADRANT_ABSTRACT) \
  $(call content,flow/common/handoff_sdc.tcl) $(call content,$(wildcard constraints/cgp_top/*.sdc))
	mkdir -p $(@D)
	FLOW_BLOCK=cgp_top FLOW_RESULTS=$(HANDOFF_TOP)/work FLOW_LAYOUT=$(abspath $(TOP_LAYOUT)) \
	  HANDOFF_DIR=$(abspath $(@D)) HANDOFF_MODE=$* FLOW_BLOCK_LEFS=$(abspath $(QUADRANT_ABSTRACT)) \
	  FLOW_BLOCK_LIBS_SLOW=$(abspath $(QUADRANT_LIB_SLOW)) FLOW_BLOCK_LIBS_FAST=$(abspath $(QUADRANT_LIB_FAST)) \
	  FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) flow/common/handoff_sdc.tcl > $(@D)/sdc_$*.log 2>&1 || { tail -30 $(@D)/sdc_$*.log; exit 1; }

# scan chain definitions of the whole design and of each level, traced through the final layouts
$(addprefix $(HANDOFF_QUADRANT)/cgp_quadrant_scan,.json .txt) $(addprefix $(HANDOFF_TOP)/cgp_top_scan,.json .txt _flat.json _flat.txt) &: \
  $(QUADRANT_LAYOUT)/final.def $(TOP_LAYOUT)/final.def $(call content,scripts/scan_definitions.py scripts/scan_chains.py)
	mkdir -p $(HANDOFF_QUADRANT) $(HANDOFF_TOP)
	python3 scripts/scan_definitions.py --quadrant-def $(QUADRANT_LAYOUT)/final.def --top-def $(TOP_LAYOUT)/final.def \
	  --quadrant-dir $(HANDOFF_QUADRANT) --top-dir $(HANDOFF_TOP)

# shift through every chain of the final netlists of both levels, with the definitions shipped beside them
SCAN_SHIFT_DIR ?= build/scan_shift
SCAN_SHIFT_INPUTS = $(HANDOFF_TOP)/cgp_top.v $(HANDOFF_QUADRANT)/cgp_quadrant.v $(HANDOFF_TOP)/cgp_top_scan_flat.json
.PHONY: scan-shift-inputs check-scan-shift check-scan-shift-bad
scan-shift-inputs: $(SCAN_SHIFT_INPUTS)
check-scan-shift: $(SCAN_SHIFT_INPUTS)
	tests/scan/run.py --top $(HANDOFF_TOP)/cgp_top.v --quadrant $(HANDOFF_QUADRANT)/cgp_quadrant.v \
	  --chains $(HANDOFF_TOP)/cgp_top_scan_flat.json --work $(SCAN_SHIFT_DIR)/good

# the shift must fail with one chain cut in the top's netlist
check-scan-shift-bad: $(SCAN_SHIFT_INPUTS)
	tests/scan/run.py --top $(HANDOFF_TOP)/cgp_top.v --quadrant $(HANDOFF_QUADRANT)/cgp_quadrant.v \
	  --chains $(HANDOFF_TOP)/cgp_top_scan_flat.json --work $(SCAN_SHIFT_DIR)/bad --cut-chain 37; test $$? -eq 1

# the definitions must fail where a partition's chain is cut short of its scan_out
check-scan-definitions-bad: $(QUADRANT_LAYOUT)/final.def $(TOP_LAYOUT)/final.def
	mkdir -p $(HANDOFF_DIR)/bad
	sed 's/ ( PIN scan_out\[9\] )//' $(QUADRANT_LAYOUT)/final.def > $(HANDOFF_DIR)/bad/quadrant.def
	python3 scripts/scan_definitions.py --quadrant-def $(HANDOFF_DIR)/bad/quadrant.def --top-def $(TOP_LAYOUT)/final.def \
	  --quadrant-dir $(HANDOFF_DIR)/bad --top-dir $(HANDOFF_DIR)/bad 2> $(HANDOFF_DIR)/bad/scan.err; test $$? -eq 1
	grep -q "chain from scan_in\[9\]: cgp_quadrant: .* reaches nothing" $(HANDOFF_DIR)/bad/scan.err

# clock insertion, skew and the arrival at every link's registers, from flat timing at SS and FF
$(HANDOFF_TOP)/cgp_top_clocks.txt: $(FLAT_DIR)/func_slow.lat $(FLAT_DIR)/func_fast.lat $(call content,scripts/clock_figures.py)
	mkdir -p $(@D)
	python3 scripts/clock_figures.py --corner slow=$(FLAT_DIR)/func_slow.lat --corner fast=$(FLAT_DIR)/func_fast.lat \
	  --output $@

# pins of each level by side, layer and bus
$(HANDOFF_QUADRANT)/cgp_quadrant_pins.txt: $(QUADRANT_LAYOUT)/final.def $(call content,scripts/pin_summary.py)
	mkdir -p $(@D)
	python3 scripts/pin_summary.py --def $< --output $@ > /dev/null

$(HANDOFF_TOP)/cgp_top_pins.txt: $(TOP_LAYOUT)/final.def $(call content,scripts/pin_summary.py)
	mkdir -p $(@D)
	python3 scripts/pin_summary.py --def $< --output $@ > /dev/null

# the figures must fail where the clock arrivals lack a link's registers
check-clock-figures-bad:
	mkdir -p $(HANDOFF_DIR)/bad
	python3 scripts/clock_figures.py --corner slow=tests/cases/clock_tree_bad.lat --output $(HANDOFF_DIR)/bad/clock_figures.txt \
	  2> $(HANDOFF_DIR)/bad/clock_figures.err; test $$? -eq 1
	grep -q "no T4 to partition registers of link 0" $(HANDOFF_DIR)/bad/clock_figures.err

# the summary must fail on a pin without a placement
check-pin-summary-bad: $(TOP_LAYOUT)/final.def
	mkdir -p $(HANDOFF_DIR)/bad
	sed '/^    - clk + NET clk /,/FIXED/{/FIXED/d}' $< > $(HANDOFF_DIR)/bad/pins.def
	python3 scripts/pin_summary.py --def $(HANDOFF_DIR)/bad/pins.def --output $(HANDOFF_DIR)/bad/pins.txt \
	  2> $(HANDOFF_DIR)/bad/pins.err; test $$? -eq 1
	grep -q "pin clk has no placement" $(HANDOFF_DIR)/bad/pins.err
