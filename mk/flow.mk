# layout of the partition and the top: floorplan with pins and power grid, scan swap, placement
# each stage saves a database and a DEF in build/LEVEL/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
QUADRANT_PNR = build/cgp_quadrant/pnr
TOP_PNR = build/cgp_top/pnr
QUADRANT_NETLIST ?= $(QUADRANT_SYNTH)/cgp_quadrant.v
TOP_NETLIST ?= $(TOP_SYNTH)/cgp_top.v

# the top sees the partition through the abstract of its latest layout
QUADRANT_ABSTRACT ?= $(QUADRANT_PNR)/cgp_quadrant.lef

FLOW_COMMON = $(wildcard flow/common/*.tcl)
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

PICTURE_CMD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: floorplan scan place floorplan-quadrant floorplan-top place-quadrant place-top check-placed-timing check-placed-timing-bad \
  check-floorplan check-floorplan-bad pictures early

floorplan: floorplan-quadrant floorplan-top
floorplan-quadrant: $(QUADRANT_PNR)/1_floorplan.odb
floorplan-top: $(TOP_PNR)/1_floorplan.odb
scan: $(QUADRANT_PNR)/2_scan.odb $(TOP_PNR)/2_scan.odb
place: place-quadrant place-top
place-quadrant: $(QUADRANT_PNR)/3_place.odb
place-top: $(TOP_PNR)/3_place.odb

# $(call layout_stage,LEVEL,STAGE,NETLIST,RESULTS,BLOCK_LEFS)
define layout_stage
mkdir -p $(4)
FLOW_BLOCK=$(1) FLOW_RESULTS=$(4) FLOW_NETLIST=$(3) FLOW_SDC=constraints/$(1)/func.sdc \
  FLOW_THREADS=$(THREADS) FLOW_BLOCK_LEFS="$(5)" PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_CMD) flow/common/$(2).tcl > $(4)/$(2).log 2>&1 || { tail -30 $(4)/$(2).log; exit 1; }
endef

$(QUADRANT_PNR)/1_floorplan.odb: $(QUADRANT_NETLIST) $(FLOW_COMMON) flow/cgp_quadrant/setup.tcl \
  flow/cgp_quadrant/floorplan.tcl $(wildcard constraints/cgp_quadrant/*.sdc)
	$(call layout_stage,cgp_quadrant,floorplan,$<,$(@D))
	cat $(@D)/reports/outline.rpt

$(QUADRANT_ABSTRACT): $(QUADRANT_PNR)/1_floorplan.odb
	test -f $@

$(QUADRANT_PNR)/2_scan.odb: $(QUADRANT_PNR)/1_floorplan.odb flow/common/scan_swap.tcl
	$(call layout_stage,cgp_quadrant,scan_swap,$(QUADRANT_NETLIST),$(@D))
	cat $(@D)/reports/scan_swap.rpt

$(QUADRANT_PNR)/3_place.odb: $(QUADRANT_PNR)/2_scan.odb flow/common/place.tcl
	$(call layout_stage,cgp_quadrant,place,$(QUADRANT_NETLIST),$(@D))
	grep -h "^worst slack\|^tns\|^Design area" $(@D)/reports/place_timing.rpt

$(TOP_PNR)/1_floorplan.odb: $(TOP_NETLIST) $(QUADRANT_ABSTRACT) $(FLOW_COMMON) flow/cgp_top/setup.tcl \
  flow/cgp_top/floorplan.tcl $(wildcard constraints/cgp_top/*.sdc)
	$(call layout_stage,cgp_top,floorplan,$<,$(@D),$(abspath $(QUADRANT_ABSTRACT)))

$(TOP_PNR)/2_scan.odb: $(TOP_PNR)/1_floorplan.odb flow/common/scan_swap.tcl
	$(call layout_stage,cgp_top,scan_swap,$(TOP_NETLIST),$(@D),$(abspath $(QUADRANT_ABSTRACT)))
	cat $(@D)/reports/scan_swap.rpt

$(TOP_PNR)/3_place.odb: $(TOP_PNR)/2_scan.odb flow/common/place.tcl
	$(call layout_stage,cgp_top,place,$(TOP_NETLIST),$(@D),$(abspath $(QUADRANT_ABSTRACT)))
	grep -h "^worst slack\|^tns\|^Design area" $(@D)/reports/place_timing.rpt

# floorplan and scan targets on the placed levels
check-floorplan: $(QUADRANT_PNR)/3_place.odb $(TOP_PNR)/3_place.odb
	python3 scripts/check_floorplan.py --block cgp_quadrant --def $(QUADRANT_PNR)/3_place.def \
	  $(addprefix --lef ,$(LAYOUT_LEFS))
	python3 scripts/check_floorplan.py --block cgp_top --def $(TOP_PNR)/3_place.def \
	  $(addprefix --lef ,$(LAYOUT_LEFS) $(QUADRANT_ABSTRACT))

# the check must fail on a floorplan that breaks every rule
check-floorplan-bad:
	python3 scripts/check_floorplan.py --block cgp_quadrant --def tests/cases/floorplan_bad_quadrant.def \
	  $(addprefix --lef ,$(LAYOUT_LEFS)); test $$? -eq 1

pictures: $(QUADRANT_PNR)/cgp_quadrant_place.png $(TOP_PNR)/cgp_top_place.png

$(QUADRANT_PNR)/cgp_quadrant_place.png: $(QUADRANT_PNR)/3_place.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(QUADRANT_PNR)/3_place.def PICTURE_PNG=$@ PICTURE_LEFS="$(LAYOUT_LEFS)" \
	  $(PICTURE_CMD) scripts/layout_picture.tcl > $(@D)/picture.log 2>&1

$(TOP_PNR)/cgp_top_place.png: $(TOP_PNR)/3_place.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(TOP_PNR)/3_place.def PICTURE_PNG=$@ PICTURE_LEFS="$(LAYOUT_LEFS) $(QUADRANT_ABSTRACT)" \
	  $(PICTURE_CMD) scripts/layout_picture.tcl > $(@D)/picture.log 2>&1

# constraints and taps of both placed levels
early: $(QUADRANT_PNR)/3_place.odb $(TOP_PNR)/3_place.odb
	signoff run signoff/cgp_quadrant.toml --early $(QUADRANT_PNR)/3_place.def
	signoff run signoff/cgp_top.toml --early $(TOP_PNR)/3_place.def

# placed setup slack at SS, against the open items
check-placed-timing: $(QUADRANT_PNR)/3_place.odb $(TOP_PNR)/3_place.odb
	python3 scripts/check_placed_timing.py --level cgp_quadrant=$(QUADRANT_PNR)/reports/place_timing.rpt \
	  --level cgp_top=$(TOP_PNR)/reports/place_timing.rpt

# the check must fail on a negative slack that no open item lists
check-placed-timing-bad:
	python3 scripts/check_placed_timing.py --level cgp_quadrant=tests/cases/placed_timing_negative.rpt; test $$? -eq 1
