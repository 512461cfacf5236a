# static drop of both levels, each fed as in the chip: the top from its bumps, the partition where
# the top's M7 straps cross its M6 supply pins. Set IR_QUADRANT_DB and IR_TOP_DB to a placed stage
# (4_cts.odb, 3_place.odb) to judge a grid before routing.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
IR_QUADRANT_DB ?= build/cgp_quadrant/layout/final.odb
IR_TOP_DB ?= build/cgp_top/layout/final.odb
IR_QUADRANT_DEF ?= $(IR_QUADRANT_DB:.odb=.def)
IR_TOP_DEF ?= $(IR_TOP_DB:.odb=.def)
IR_DIR ?= build/ir
IR_CORNER ?= typical
IR_INSTANCE ?= u_quadrant2
IR_LAYER_SHARES ?= 0
IR_MACRO_POWER ?= estimate

# cell power of the workload, as the sign-off's power check of each routed level gives it
IR_QUADRANT_POWER ?= build/signoff/cgp_quadrant/power/instances.tsv
IR_TOP_POWER ?= build/signoff/cgp_top/power/instances.tsv

.PHONY: ir-bist ir-workload ir-bist-bad ir-feeds ir-maps

# $(call ir_run,LEVEL,DATABASE,OUT_DIR,LOAD,LOAD_SCALE,LAYER_SHARES[,POWER_FILE[,BLOCK_SUMMARY[,FEEDS]]])
define ir_run
mkdir -p $(3)
IR_LEVEL=$(1) IR_DB=$(2) IR_OUT=$(3) IR_FEEDS=$(or $(9),$(IR_DIR)/feeds/$(1)) IR_LOAD=$(4) IR_LOAD_SCALE=$(5) \
  IR_LAYER_SHARES=$(6) IR_POWER_FILE=$(7) IR_BLOCK_SUMMARY=$(8) IR_CORNER=$(IR_CORNER) IR_MACRO_POWER=$(IR_MACRO_POWER) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  $(PNR_CMD) scripts/ir_bist.tcl > $(3)/ir_bist.log 2>&1 || { tail -30 $(3)/ir_bist.log; exit 1; }
endef

# bumps for the top and the sources of the sign-off configuration, crossings for the partition
ir-feeds:
	python3 scripts/bumps.py top --def $(IR_TOP_DEF) --toml $(IR_DIR)/power_sources.toml \
	  --vsrc-dir $(IR_DIR)/feeds/cgp_top
	python3 scripts/bumps.py block --def $(IR_TOP_DEF) --block-def $(IR_QUADRANT_DEF) --instance $(IR_INSTANCE) \
	  --vsrc-dir $(IR_DIR)/feeds/cgp_quadrant

# concurrent BIST at 1.25 times its load: each level against its share, and their sum on each rail
ir-bist: ir-feeds
	$(call ir_run,cgp_quadrant,$(IR_QUADRANT_DB),$(IR_DIR)/bist/cgp_quadrant,bist,1.25,$(IR_LAYER_SHARES))
	$(call ir_run,cgp_top,$(IR_TOP_DB),$(IR_DIR)/bist/cgp_top,bist,1.25,$(IR_LAYER_SHARES),,$(IR_DIR)/bist/cgp_quadrant/summary.txt)
	python3 scripts/check_ir_bist.py --level cgp_quadrant=$(IR_DIR)/bist/cgp_quadrant --level cgp_top=$(IR_DIR)/bist/cgp_top

# the workload at its own power, after the sign-off's power check of both levels
ir-workload: ir-feeds
	$(call ir_run,cgp_quadrant,$(IR_QUADRANT_DB),$(IR_DIR)/workload/cgp_quadrant,workload,1.0,$(IR_LAYER_SHARES),$(IR_QUADRANT_POWER))
	$(call ir_run,cgp_top,$(IR_TOP_DB),$(IR_DIR)/workload/cgp_top,workload,1.0,$(IR_LAYER_SHARES),$(IR_TOP_POWER),$(IR_DIR)/workload/cgp_quadrant/summary.txt)
	python3 scripts/check_ir_bist.py --level cgp_quadrant=$(IR_DIR)/workload/cgp_quadrant --level cgp_top=$(IR_DIR)/workload/cgp_top

# the check must fail on the partition fed at only 20 of its M7 crossings, with no open item to
# excuse it, and on a sum over 3% whose levels each meet their share or are excused; the bumps must
# fail with 1 um pads, which miss the straps of their rail
ir-bist-bad: ir-feeds
	python3 scripts/bumps.py top --def $(IR_TOP_DEF) --pad 1.0 --vsrc-dir $(IR_DIR)/bad/bumps; test $$? -eq 1
	mkdir -p $(IR_DIR)/bad/feeds
	for net in VDD VSS; do head -20 $(IR_DIR)/feeds/cgp_quadrant/$$net.vsrc > $(IR_DIR)/bad/feeds/$$net.vsrc; done
	$(call ir_run,cgp_quadrant,$(IR_QUADRANT_DB),$(IR_DIR)/bad/cgp_quadrant,bist,1.25,0,,,$(IR_DIR)/bad/feeds)
	python3 scripts/check_ir_bist.py --level cgp_quadrant=$(IR_DIR)/bad/cgp_quadrant --pending /dev/null; test $$? -eq 1
	python3 scripts/check_ir_bist.py --level cgp_quadrant=tests/cases/ir_sum_over/cgp_quadrant \
	  --level cgp_top=tests/cases/ir_sum_over/cgp_top --pending tests/cases/ir_sum_over/pending; test $$? -eq 1

# pictures of the drop at the BIST load, red at each level's share of it
ir-maps:
	mkdir -p $(IR_DIR)/maps
	for net in VDD VSS; do \
	  python3 scripts/ir_map.py --voltages $(IR_DIR)/bist/cgp_quadrant/$$net.csv --net $$net --def $(IR_QUADRANT_DEF) \
	    --scale 0.75 --pixel 0.5 --output $(IR_DIR)/maps/cgp_quadrant_$$net.png || exit 1; \
	  python3 scripts/ir_map.py --voltages $(IR_DIR)/bist/cgp_top/$$net.csv --net $$net --def $(IR_TOP_DEF) \
	    --scale 2.25 --pixel 1.0 --block 'u_quadrant*' --output $(IR_DIR)/maps/cgp_top_$$net.png || exit 1; \
	done
