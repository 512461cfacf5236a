# equivalence of the layout's last netlist with the RTL, at both levels
QUADRANT_FINAL_NETLIST ?= build/cgp_quadrant/layout/final.v
TOP_FINAL_NETLIST ?= build/cgp_top/layout/final.v
QUADRANT_EQUIV_FINAL = build/cgp_quadrant/equiv_final
TOP_EQUIV_FINAL = build/cgp_top/equiv_final
EQUIV_BAD = build/cgp_quadrant/equiv_final_bad

# the specification's shortest reset of clk
EQUIV_RESET_CYCLES = 16
EQUIV_BUDGET_S ?= 300
EQUIV_SCAN_OUTPUT = scan_out
EQUIV_SUPPLY_CELLS = FILLER* DECAP* TAPCELL*
EQUIV_NETLIST_EDIT =
EQUIV_EXPECTED_EXIT = 0

# $(call equivalence_final,TOP,FILE_LIST,NETLIST,SYNTH_DIR,OUT_DIR,MACROS,CLOCKS,RESETS,GOLDEN_X[,BLACKBOX])
# The scan output is taken off both sides and scan_en is held low, so the
# chains, lockup latches and scan muxes are out of the comparison.
define equivalence_final
rm -rf $(5) && mkdir -p $(5)/in
$(SYNTH_CMD) ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS) $(foreach macro,$(6),$(ASAP7_LIBS)/$(macro).lib)) \
  $(if $(10),--blackbox $(10)) --remove-port $(EQUIV_SCAN_OUTPUT) -o $(5)/in/ref.v --findings $(5)/findings.txt \
  $$(cat $(2)) > $(5)/ref.log 2>&1 || { tail -20 $(5)/ref.log; exit 1; }
python3 tools/equiv_netlist.py $(3) $(5)/in/netlist.v --top $(1) --remove-port $(EQUIV_SCAN_OUTPUT) \
  $(foreach cell,$(EQUIV_SUPPLY_CELLS),--drop-cell '$(cell)') $(EQUIV_NETLIST_EDIT)
cp -r $(4)/stages $(5)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files:"; \
  for lib in $(EQUIV_LIBS) $(foreach macro,$(6),$(ASAP7_LIBS)/$(macro).lib); do echo "  - '$$lib'"; done; \
  echo "mode: replace"; \
  echo "golden_x: $(9)"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(strip $(7)))]"; \
  $(if $(word 2,$(7)),echo "control_rule: off";) \
  echo "reset: {$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(foreach port,$(8),$(port):0))))}"; \
  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; } > $(5)/job.yaml
cd $$(realpath $(5)) || exit 1; start=$$(date +%s); \
  $(EQUIV_CMD) --config job.yaml > run.log 2>&1; status=$$?; \
  if grep -q "Verdict:" run.log; then grep -h "Verdict:" run.log | sed 's/^.*\] //'; else tail -20 run.log; fi; \
  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, expected $(EQUIV_EXPECTED_EXIT)"; \
  test $$status -eq $(EQUIV_EXPECTED_EXIT)
endef

.PHONY: equiv-final equiv-quadrant-final equiv-top-final equiv-final-bad
equiv-final: equiv-quadrant-final equiv-top-final

# The event queue of the partition has 7 entries and its read past the end is x
# in the reference, which the netlist resolves its own way. Under golden_x: free
# that read can never pass, so the partition takes dont_care.
equiv-quadrant-final: $(QUADRANT_FINAL_NETLIST) $(QUADRANT_SYNTH)/files.f tools/equiv_netlist.py
	$(call equivalence_final,cgp_quadrant,$(QUADRANT_SYNTH)/files.f,$<,$(QUADRANT_SYNTH),$(QUADRANT_EQUIV_FINAL),fakeram_256x128 fakeregfile_128x64,clk,rst_n,dont_care)

equiv-top-final: $(TOP_FINAL_NETLIST) $(TOP_SYNTH)/files.f tools/equiv_netlist.py
	$(call equivalence_final,cgp_top,$(TOP_SYNTH)/files.f,$<,$(TOP_SYNTH),$(TOP_EQUIV_FINAL),fakeram_256x64,clk aclk tck,rst_n aresetn trst_n,free,cgp_quadrant)

# one NAND2 of the partition turned into a NOR2 must be found as a difference; the search for the
# counterexample took 165 s alone and over 300 s beside other runs, so it gets a longer budget
equiv-final-bad: EQUIV_NETLIST_EDIT = --swap-cell NAND2xp33_ASAP7_75t_L=NOR2xp33_ASAP7_75t_L
equiv-final-bad: EQUIV_EXPECTED_EXIT = 1
equiv-final-bad: EQUIV_BUDGET_S = 1200
equiv-final-bad: $(QUADRANT_FINAL_NETLIST) $(QUADRANT_SYNTH)/files.f tools/equiv_netlist.py
	$(call equivalence_final,cgp_quadrant,$(QUADRANT_SYNTH)/files.f,$<,$(QUADRANT_SYNTH),$(EQUIV_BAD),fakeram_256x128 fakeregfile_128x64,clk,rst_n,dont_care)
