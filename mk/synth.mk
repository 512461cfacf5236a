# synthesis of the partition alone and of the top with the partition as a black box
QUADRANT_SYNTH = build/cgp_quadrant/synth
TOP_SYNTH = build/cgp_top/synth
QUADRANT_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cgp_quadrant.json"))["files"]))')
TOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: synth synth-quadrant synth-top equiv-quadrant equiv-top

synth: synth-quadrant synth-top
synth-quadrant: $(QUADRANT_SYNTH)/cgp_quadrant.v
synth-top: $(TOP_SYNTH)/cgp_top.v

$(QUADRANT_SYNTH)/files.f: $(call content,designs/cgp_quadrant.json)
	mkdir -p $(@D)
	printf '%s\n' $(QUADRANT_RTL) > $@

$(TOP_SYNTH)/files.f: $(call content,design.json)
	mkdir -p $(@D)
	printf '%s\n' $(TOP_RTL) > $@

$(QUADRANT_SYNTH)/cgp_quadrant.v: $(QUADRANT_SYNTH)/files.f $(call content,$(QUADRANT_RTL)) \
  $(call content,$(wildcard constraints/cgp_quadrant/*.sdc)) $(call content,$(SYNTH_SCRIPT))
	$(call synthesize,cgp_quadrant,$<,constraints/cgp_quadrant/func.sdc,$(@D),fakeram_256x128 fakeregfile_128x64)

$(TOP_SYNTH)/cgp_top.v: $(TOP_SYNTH)/files.f $(call content,$(TOP_RTL)) \
  $(call content,$(wildcard constraints/cgp_top/*.sdc)) $(call content,$(SYNTH_SCRIPT))
	$(call synthesize,cgp_top,$<,constraints/cgp_top/func.sdc,$(@D),fakeram_256x64,cgp_quadrant)

# the synthesized netlists against the RTL, as the layout's last netlists are in tools/equiv.mk
equiv-quadrant: $(QUADRANT_SYNTH)/cgp_quadrant.v
	$(call equivalence_final,cgp_quadrant,$(QUADRANT_SYNTH)/files.f,$<,$(QUADRANT_SYNTH),build/cgp_quadrant/equiv,fakeram_256x128 fakeregfile_128x64,clk,rst_n,dont_care)

equiv-top: $(TOP_SYNTH)/cgp_top.v
	$(call equivalence_final,cgp_top,$(TOP_SYNTH)/files.f,$<,$(TOP_SYNTH),build/cgp_top/equiv,fakeram_256x64,clk aclk tck,rst_n aresetn trst_n,free,cgp_quadrant)

# cells of both levels by unit and kind, and their growth through the layout stages
CELL_BREAKDOWN = build/cell_breakdown
.PHONY: cell-breakdown
cell-breakdown: $(QUADRANT_SYNTH)/cgp_quadrant.v $(TOP_SYNTH)/cgp_top.v
	mkdir -p $(CELL_BREAKDOWN)
	python3 scripts/cell_breakdown.py $(QUADRANT_SYNTH)/cgp_quadrant.v --libraries $(ASAP7_LIBS) \
	  --layout build/cgp_quadrant > $(CELL_BREAKDOWN)/cgp_quadrant.rst
	python3 scripts/cell_breakdown.py $(TOP_SYNTH)/cgp_top.v --libraries $(ASAP7_LIBS) \
	  --liberty $(QUADRANT_LIB_SLOW) --layout build/cgp_top > $(CELL_BREAKDOWN)/cgp_top.rst
