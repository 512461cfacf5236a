# layout of the partition and the top: floorplan with pins and power grid, scan swap, placement
# each stage saves a database and a DEF in build/LEVEL/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
QUADRANT_PNR = build/cgp_quadrant/pnr
TOP_PNR = build/cgp_top/pnr
QUADRANT_NETLIST ?= $(QUADRANT_SYNTH)/cgp_quadrant.v
TOP_NETLIST ?= $(TOP_SYNTH)/cgp_top.v

QUADRANT_LAYOUT = build/cgp_quadrant/layout
QUADRANT_VIEWS = build/cgp_quadrant/views
TOP_LAYOUT = build/cgp_top/layout

# the top sees the partition through the abstract and timing views of its routed layout
QUADRANT_ABSTRACT ?= $(QUADRANT_VIEWS)/cgp_quadrant.lef
QUADRANT_LIB_SLOW ?= $(QUADRANT_VIEWS)/cgp_quadrant_slow.lib
QUADRANT_LIB_FAST ?= $(QUADRANT_VIEWS)/cgp_quadrant_fast.lib
QUADRANT_CLOCK_FIGURES ?= $(QUADRANT_VIEWS)/cgp_quadrant_clock.txt

FLOW_COMMON = $(addprefix flow/common/,init.tcl procs.tcl platform.tcl floorplan.tcl)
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

# $(call layout_stage,LEVEL,STAGE,NETLIST,RESULTS,BLOCK_LEFS); a level with blocks reads their timing views too
define layout_stage
mkdir -p $(4)
FLOW_BLOCK=$(1) FLOW_RESULTS=$(4) FLOW_NETLIST=$(3) FLOW_SDC=constraints/$(1)/func.sdc \
  FLOW_THREADS=$(THREADS) FLOW_BLOCK_LEFS="$(5)" PLATFORM_DIR=$(PLATFORM_DIR) \
  FLOW_BLOCK_LIBS_SLOW="$(if $(5),$(abspath $(QUADRANT_LIB_SLOW)))" FLOW_BLOCK_LIBS_FAST="$(if $(5),$(abspath $(QUADRANT_LIB_FAST)))" \
  $(PNR_CMD) flow/common/$(2).tcl > $(4)/$(2).log 2>&1 || { tail -30 $(4)/$(2).log; exit 1; }
endef

$(QUADRANT_PNR)/1_floorplan.odb: $(call content,$(QUADRANT_NETLIST)) $(call content,$(FLOW_COMMON)) \
  $(call content,flow/cgp_quadrant/setup.tcl) $(call content,flow/cgp_quadrant/floorplan.tcl) \
  $(call content,$(wildcard constraints/cgp_quadrant/*.sdc))
	$(call layout_stage,cgp_quadrant,floorplan,$(QUADRANT_NETLIST),$(@D))
	cat $(@D)/reports/outline.rpt


$(QUADRANT_PNR)/2_scan.odb: $(QUADRANT_PNR)/1_floorplan.odb $(call content,flow/common/scan_swap.tcl)
	$(call layout_stage,cgp_quadrant,scan_swap,$(QUADRANT_NETLIST),$(@D))
	cat $(@D)/reports/scan_swap.rpt

$(QUADRANT_PNR)/3_place.odb: $(QUADRANT_PNR)/2_scan.odb $(call content,flow/common/place.tcl)
	$(call layout_stage,cgp_quadrant,place,$(QUADRANT_NETLIST),$(@D))
	grep -h "^worst slack\|^tns\|^Design area" $(@D)/reports/place_timing.rpt

$(TOP_PNR)/1_floorplan.odb: $(call content,$(TOP_NETLIST)) $(call content,$(QUADRANT_ABSTRACT)) \
  $(call content,$(QUADRANT_LIB_SLOW)) $(call content,$(QUADRANT_LIB_FAST)) $(call content,$(FLOW_COMMON)) \
  $(call content,flow/cgp_top/setup.tcl) $(call content,flow/cgp_top/floorplan.tcl) \
  $(call content,$(wildcard constraints/cgp_top/*.sdc))
	$(call layout_stage,cgp_top,floorplan,$(TOP_NETLIST),$(@D),$(abspath $(QUADRANT_ABSTRACT)))

$(TOP_PNR)/2_scan.odb: $(TOP_PNR)/1_floorplan.odb $(call content,flow/common/scan_swap.tcl)
	$(call layout_stage,cgp_top,scan_swap,$(TOP_NETLIST),$(@D),$(abspath $(QUADRANT_ABSTRACT)))
	cat $(@D)/reports/scan_swap.rpt

$(TOP_PNR)/3_place.odb: $(TOP_PNR)/2_scan.odb $(call content,flow/common/place.tcl)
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

$(QUADRANT_PNR)/cgp_quadrant_place.png: $(QUADRANT_PNR)/3_place.odb $(call content,scripts/layout_picture.tcl)
	PICTURE_DEF=$(QUADRANT_PNR)/3_place.def PICTURE_PNG=$@ PICTURE_LEFS="$(LAYOUT_LEFS)" \
	  $(PICTURE_CMD) scripts/layout_picture.tcl > $(@D)/picture.log 2>&1

$(TOP_PNR)/cgp_top_place.png: $(TOP_PNR)/3_place.odb $(call content,scripts/layout_picture.tcl)
	PICTURE_DEF=$(TOP_PNR)/3_place.def PICTURE_PNG=$@ PICTURE_LEFS="$(LAYOUT_LEFS) $(QUADRANT_ABSTRACT)" \
	  $(PICTURE_CMD) scripts/layout_picture.tcl > $(@D)/picture.log 2>&1

# constraints and taps of both stitched levels
early: $(QUADRANT_PNR)/3b_stitch.odb $(TOP_PNR)/3b_stitch.odb
	signoff run signoff/cgp_quadrant.toml --early $(QUADRANT_PNR)/3b_stitch.def
	signoff run signoff/cgp_top.toml --early $(TOP_PNR)/3b_stitch.def

# placed setup slack at SS, against the open items
check-placed-timing: $(QUADRANT_PNR)/3_place.odb $(TOP_PNR)/3_place.odb
	python3 scripts/check_placed_timing.py --level cgp_quadrant=$(QUADRANT_PNR)/reports/place_timing.rpt \
	  --level cgp_top=$(TOP_PNR)/reports/place_timing.rpt

# the check must fail on a negative slack that no open item lists
check-placed-timing-bad:
	python3 scripts/check_placed_timing.py --level cgp_quadrant=tests/cases/placed_timing_negative.rpt; test $$? -eq 1

# scan chains stitched by location on the placed levels, the partition first
.PHONY: stitch stitch-quadrant stitch-top scan-chains check-scan-chains-bad
stitch: stitch-quadrant stitch-top
stitch-quadrant: $(QUADRANT_PNR)/3b_stitch.odb
stitch-top: $(TOP_PNR)/3b_stitch.odb
scan-chains: $(TOP_PNR)/scan_chains.json

$(QUADRANT_PNR)/3b_stitch.odb: $(QUADRANT_PNR)/3_place.odb $(call content,flow/common/scan_stitch.tcl)
	$(call layout_stage,cgp_quadrant,scan_stitch,$(QUADRANT_NETLIST),$(@D))
	cat $(@D)/reports/scan_stitch.rpt

$(TOP_PNR)/3b_stitch.odb: $(TOP_PNR)/3_place.odb $(QUADRANT_PNR)/3b_stitch.odb \
  $(call content,flow/common/scan_stitch.tcl)
	$(call layout_stage,cgp_top,scan_stitch,$(TOP_NETLIST),$(@D),$(abspath $(QUADRANT_ABSTRACT)))
	cat $(@D)/reports/scan_stitch.rpt

# chain definitions, traced through both layouts of a stage from the stitch on
SCAN_STAGE ?= 3b_stitch
$(TOP_PNR)/scan_chains.json: $(QUADRANT_PNR)/$(SCAN_STAGE).odb $(TOP_PNR)/$(SCAN_STAGE).odb \
  $(call content,scripts/scan_chains.py)
	python3 scripts/scan_chains.py --quadrant-def $(QUADRANT_PNR)/$(SCAN_STAGE).def --top-def $(TOP_PNR)/$(SCAN_STAGE).def \
	  --output $@

# the trace must fail where a lockup latch has lost its input
check-scan-chains-bad: $(QUADRANT_PNR)/3b_stitch.odb $(TOP_PNR)/3b_stitch.odb
	sed 's/ ( scan_lockup_chain5_entry D )//' $(TOP_PNR)/3b_stitch.def > $(TOP_PNR)/scan_chains_bad.def
	python3 scripts/scan_chains.py --quadrant-def $(QUADRANT_PNR)/3b_stitch.def --top-def $(TOP_PNR)/scan_chains_bad.def \
	  --output $(TOP_PNR)/scan_chains_bad.json; test $$? -eq 1

# clock tree, then global and detailed routing, partition first; the tree starts from the stitched placement
QUADRANT_CTS_INPUT ?= $(QUADRANT_PNR)/3b_stitch.odb
TOP_CTS_INPUT ?= $(TOP_PNR)/3b_stitch.odb

.PHONY: cts route cts-quadrant cts-top route-quadrant route-top

cts: cts-quadrant cts-top
cts-quadrant: $(QUADRANT_PNR)/4_cts.odb
cts-top: $(TOP_PNR)/4_cts.odb
route: route-quadrant route-top
route-quadrant: $(QUADRANT_PNR)/5_route.odb
route-top: $(TOP_PNR)/5_route.odb

$(QUADRANT_PNR)/4_cts.odb: private export FLOW_INPUT_DB = $(abspath $(QUADRANT_CTS_INPUT))
$(QUADRANT_PNR)/4_cts.odb: $(QUADRANT_CTS_INPUT) $(call content,flow/common/clock.tcl) \
  $(call content,flow/cgp_quadrant/clock.tcl) \
  $(call content,$(PNR_HOOK_FILES))
	$(call layout_stage,cgp_quadrant,clock,$(QUADRANT_NETLIST),$(@D))
	grep -h "^worst slack\|^tns\|^Design area" $(@D)/reports/clock_timing.rpt

$(QUADRANT_PNR)/5_route.odb: $(QUADRANT_PNR)/4_cts.odb $(call content,flow/common/route.tcl) \
  $(call content,flow/cgp_quadrant/route.tcl) \
  $(call content,$(PNR_HOOK_FILES))
	$(call layout_stage,cgp_quadrant,route,$(QUADRANT_NETLIST),$(@D))
	cat $(@D)/reports/route_summary.rpt

# the register branch's delay chain is set against the partition's own insertion
$(TOP_PNR)/4_cts.odb: private export FLOW_INPUT_DB = $(abspath $(TOP_CTS_INPUT))
$(TOP_PNR)/4_cts.odb: private export FLOW_BLOCK_CLOCK_FIGURES = $(abspath $(QUADRANT_CLOCK_FIGURES))
$(TOP_PNR)/4_cts.odb: $(TOP_CTS_INPUT) $(call content,flow/common/clock.tcl) \
  $(call content,flow/cgp_top/clock.tcl) $(call content,$(QUADRANT_CLOCK_FIGURES)) \
  $(call content,$(PNR_HOOK_FILES))
	$(call layout_stage,cgp_top,clock,$(TOP_NETLIST),$(@D),$(abspath $(QUADRANT_ABSTRACT)))
	grep -h "^worst slack\|^tns\|^Design area" $(@D)/reports/clock_timing.rpt

$(TOP_PNR)/5_route.odb: $(TOP_PNR)/4_cts.odb $(call content,flow/common/route.tcl) \
  $(call content,flow/cgp_top/route.tcl) \
  $(call content,$(PNR_HOOK_FILES))
	$(call layout_stage,cgp_top,route,$(TOP_NETLIST),$(@D),$(abspath $(QUADRANT_ABSTRACT)))
	cat $(@D)/reports/route_summary.rpt

# setup and hold at SS after the clock tree, against the open items
check-cts-timing: $(QUADRANT_PNR)/4_cts.odb $(TOP_PNR)/4_cts.odb
	python3 scripts/check_placed_timing.py --stage cts --level cgp_quadrant=$(QUADRANT_PNR)/reports/clock_timing.rpt \
	  --level cgp_top=$(TOP_PNR)/reports/clock_timing.rpt

# fillers, the hand-off netlist, parasitics and the merged GDS of each routed level
.PHONY: final final-quadrant final-top views-quadrant
final: final-quadrant final-top
final-quadrant: $(QUADRANT_LAYOUT)/final.gds views-quadrant
final-top: $(TOP_LAYOUT)/final.gds
views-quadrant: $(QUADRANT_ABSTRACT) $(QUADRANT_LIB_SLOW) $(QUADRANT_LIB_FAST) $(QUADRANT_VIEWS)/cgp_quadrant_typical.lib \
  $(QUADRANT_CLOCK_FIGURES)

CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# the kit ships no layout of its memories, so they stay LEF abstracts in the GDS
GDS_ABSTRACTS = fakeram_* fakeregfile_*

# last setup and hold misses repaired by sizing on the routed database
$(QUADRANT_PNR)/5b_eco.odb: $(QUADRANT_PNR)/5_route.odb $(call content,flow/common/eco.tcl) \
  $(call content,flow/cgp_quadrant/eco.tcl) \
  $(call content,$(PNR_HOOK_FILES))
	$(call layout_stage,cgp_quadrant,eco,$(QUADRANT_NETLIST),$(@D))
	cat $(@D)/reports/eco_summary.rpt

$(TOP_PNR)/5b_eco.odb: $(TOP_PNR)/5_route.odb $(call content,flow/common/eco.tcl) \
  $(call content,flow/cgp_top/eco.tcl) \
  $(call content,$(PNR_HOOK_FILES))
	$(call layout_stage,cgp_top,eco,$(TOP_NETLIST),$(@D),$(abspath $(QUADRANT_ABSTRACT)))
	cat $(@D)/reports/eco_summary.rpt

$(QUADRANT_LAYOUT)/final.def: private export FLOW_LAYOUT = $(abspath $(QUADRANT_LAYOUT))
$(QUADRANT_LAYOUT)/final.def: $(QUADRANT_PNR)/5b_eco.odb $(call content,flow/common/final.tcl)
	$(call layout_stage,cgp_quadrant,final,$(QUADRANT_NETLIST),$(QUADRANT_PNR))
	tail -7 $(QUADRANT_PNR)/reports/final_timing.rpt

$(QUADRANT_LAYOUT)/final.gds: $(QUADRANT_LAYOUT)/final.def $(call content,scripts/gds_merge.py)
	python3 scripts/gds_merge.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LAYOUT_LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) $(addprefix --abstract ,$(GDS_ABSTRACTS)) --output $@

# timing views, one corner a session; the slow one also writes the abstract and the clock insertion
$(QUADRANT_VIEWS)/cgp_quadrant_%.lib: $(QUADRANT_LAYOUT)/final.def $(call content,flow/common/views.tcl) \
  $(call content,$(wildcard constraints/cgp_quadrant/*.sdc))
	mkdir -p $(@D)
	FLOW_BLOCK=cgp_quadrant FLOW_RESULTS=$(QUADRANT_PNR) FLOW_SDC=constraints/cgp_quadrant/func.sdc \
	  FLOW_LAYOUT=$(abspath $(QUADRANT_LAYOUT)) FLOW_VIEWS=$(abspath $(QUADRANT_VIEWS)) FLOW_CORNERS=$* \
	  FLOW_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_CMD) flow/common/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -30 $(@D)/views_$*.log; exit 1; }

$(QUADRANT_ABSTRACT) $(QUADRANT_CLOCK_FIGURES): $(QUADRANT_LIB_SLOW)
	test -f $@

$(TOP_LAYOUT)/final.def: private export FLOW_LAYOUT = $(abspath $(TOP_LAYOUT))
$(TOP_LAYOUT)/final.def: $(TOP_PNR)/5b_eco.odb $(call content,flow/common/final.tcl)
	$(call layout_stage,cgp_top,final,$(TOP_NETLIST),$(TOP_PNR),$(abspath $(QUADRANT_ABSTRACT)))
	tail -7 $(TOP_PNR)/reports/final_timing.rpt

$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final.def $(QUADRANT_LAYOUT)/final.gds \
  $(call content,scripts/gds_merge.py)
	python3 scripts/gds_merge.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(LAYOUT_LEFS) $(QUADRANT_ABSTRACT)) $(addprefix --gds ,$(CELL_GDS) $(QUADRANT_LAYOUT)/final.gds) \
	  $(addprefix --abstract ,$(GDS_ABSTRACTS)) --output $@

# M4 tip-to-tip spacing over the whole GDS of both levels, where the sign-off DRC reads a fifth of the windows
TIP_SPACING_DIR = build/drc
.PHONY: check-tip-spacing check-tip-spacing-bad
check-tip-spacing: $(QUADRANT_LAYOUT)/final.gds $(TOP_LAYOUT)/final.gds
	mkdir -p $(TIP_SPACING_DIR)
	python3 scripts/check_tip_spacing.py --gds $(QUADRANT_LAYOUT)/final.gds --output $(TIP_SPACING_DIR)/cgp_quadrant_tip_spacing.txt
	python3 scripts/check_tip_spacing.py --gds $(TOP_LAYOUT)/final.gds --output $(TIP_SPACING_DIR)/cgp_top_tip_spacing.txt

# the check must fail on a wire end 34 nm from a via pad, inside a mirrored instance
check-tip-spacing-bad:
	mkdir -p $(TIP_SPACING_DIR)
	python3 tests/cases/tip_spacing_bad.py $(TIP_SPACING_DIR)/tip_spacing_bad.gds
	python3 scripts/check_tip_spacing.py --gds $(TIP_SPACING_DIR)/tip_spacing_bad.gds \
	  --output $(TIP_SPACING_DIR)/tip_spacing_bad.txt; test $$? -eq 1
	test $$(wc -l < $(TIP_SPACING_DIR)/tip_spacing_bad.txt) -eq 2

# router violations on the routed levels, against the open items
.PHONY: check-route-drc check-route-drc-bad
check-route-drc: $(QUADRANT_PNR)/5b_eco.odb $(TOP_PNR)/5b_eco.odb
	python3 scripts/check_route_drc.py --level cgp_quadrant=$(QUADRANT_PNR)/reports/eco_summary.rpt \
	  --level cgp_top=$(TOP_PNR)/reports/eco_summary.rpt

# the check must fail on a level with violations that no open item lists
check-route-drc-bad:
	python3 scripts/check_route_drc.py --pending /dev/null --level cgp_quadrant=tests/cases/eco_summary_violations.rpt; test $$? -eq 1

# setup and hold at both corners on the extracted routed levels, against the open items
.PHONY: check-route-timing
check-route-timing: $(QUADRANT_LAYOUT)/final.def $(TOP_LAYOUT)/final.def
	python3 scripts/check_placed_timing.py --stage routed --level cgp_quadrant=$(QUADRANT_PNR)/reports/final_timing.rpt \
	  --level cgp_top=$(TOP_PNR)/reports/final_timing.rpt

# pictures of the routed levels
.PHONY: pictures-final
pictures-final: $(QUADRANT_LAYOUT)/cgp_quadrant_final.png $(TOP_LAYOUT)/cgp_top_final.png

$(QUADRANT_LAYOUT)/cgp_quadrant_final.png: $(QUADRANT_LAYOUT)/final.def $(call content,scripts/layout_picture.tcl)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(LAYOUT_LEFS)" PICTURE_DENSITY=0 \
	  $(PICTURE_CMD) scripts/layout_picture.tcl > $(@D)/picture.log 2>&1

$(TOP_LAYOUT)/cgp_top_final.png: $(TOP_LAYOUT)/final.def $(call content,scripts/layout_picture.tcl)
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="$(LAYOUT_LEFS) $(QUADRANT_ABSTRACT)" PICTURE_DENSITY=0 \
	  $(PICTURE_CMD) scripts/layout_picture.tcl > $(@D)/picture.log 2>&1
