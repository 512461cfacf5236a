# static drop at 1.25 times the concurrent-BIST load, partition first, each level fed as in the chip:
# the top from its bumps, the partition where the top's M7 straps cross its M6 supply pins
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
IR_QUADRANT_DB ?= build/cgp_quadrant/layout/final.odb
IR_TOP_DB ?= build/cgp_top/layout/final.odb
IR_QUADRANT_DEF ?= $(IR_QUADRANT_DB:.odb=.def)
IR_TOP_DEF ?= $(IR_TOP_DB:.odb=.def)
IR_DIR ?= build/ir
IR_CORNER ?= typical
IR_INSTANCE ?= u_quadrant2

.PHONY: ir-bist ir-bist-bad ir-feeds

# $(call ir_bist_run,LEVEL,DATABASE,OUT_DIR,LOAD_SCALE[,BLOCK_SUMMARY])
define ir_bist_run
mkdir -p $(3)
IR_LEVEL=$(1) IR_DB=$(2) IR_OUT=$(3) IR_FEEDS=$(IR_DIR)/feeds/$(1) IR_LOAD_SCALE=$(4) IR_BLOCK_SUMMARY=$(5) \
  IR_CORNER=$(IR_CORNER) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_CMD) scripts/ir_bist.tcl > $(3)/ir_bist.log 2>&1 || { tail -30 $(3)/ir_bist.log; exit 1; }
endef

# bumps for the top and the sources of the sign-off configuration, crossings for the partition
ir-feeds:
	python3 scripts/bumps.py top --def $(IR_TOP_DEF) --toml $(IR_DIR)/power_sources.toml \
	  --vsrc-dir $(IR_DIR)/feeds/cgp_top
	python3 scripts/bumps.py block --def $(IR_TOP_DEF) --block-def $(IR_QUADRANT_DEF) --instance $(IR_INSTANCE) \
	  --vsrc-dir $(IR_DIR)/feeds/cgp_quadrant

ir-bist: ir-feeds
	$(call ir_bist_run,cgp_quadrant,$(IR_QUADRANT_DB),$(IR_DIR)/cgp_quadrant,1.25)
	$(call ir_bist_run,cgp_top,$(IR_TOP_DB),$(IR_DIR)/cgp_top,1.25,$(IR_DIR)/cgp_quadrant/summary.txt)
	python3 scripts/check_ir_bist.py --level cgp_quadrant=$(IR_DIR)/cgp_quadrant --level cgp_top=$(IR_DIR)/cgp_top

# the check must fail on the partition at ten times that load, with no open item to excuse it
ir-bist-bad: ir-feeds
	$(call ir_bist_run,cgp_quadrant,$(IR_QUADRANT_DB),$(IR_DIR)/bad/cgp_quadrant,12.5)
	python3 scripts/check_ir_bist.py --level cgp_quadrant=$(IR_DIR)/bad/cgp_quadrant --pending /dev/null; test $$? -eq 1
