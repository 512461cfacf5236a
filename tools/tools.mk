# synthesis, place and route, simulation and equivalence
THREADS ?= 4
ASAP7_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# synthesis
SYNTH_CMD = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,MACROS[,BLACKBOX])
define synthesize
mkdir -p $(4)
$(SYNTH_CMD) --run-record $(4)/run.json $(SYNTH_SCRIPT) top=$(1) files=$(2) sdc=$(3) out=$(4) \
  libs=$(ASAP7_LIBS) macros="$(5)" threads=$(THREADS) $(if $(6),blackbox=$(6)) > $(4)/synth.log 2>&1 \
  || { tail -20 $(4)/synth.log; exit 1; }
grep -h "FLOW-040\|PROOF-001" $(4)/synth.log
cat $(4)/counts.txt
endef

# place and route
PNR_CMD = laypnr -threads $(THREADS) -no_splash -exit

# simulation
SIM_CMD = poppy sim --threads $(THREADS)

# equivalence of a netlist with the RTL, from the folder of its synthesis
EQUIV_CMD = eqcheck

# $(call equivalence,TOP,FILE_LIST,NETLIST,SYNTH_DIR,OUT_DIR,MACROS,CLOCKS,RESETS[,BLACKBOX])
# eqcheck takes no path through a link and no input in its own folder, so the
# job runs in the real folder with its inputs one level below
define equivalence
rm -rf $(5) && mkdir -p $(5)/in
$(SYNTH_CMD) ref --top $(1) $(foreach macro,$(6),--lib $(ASAP7_LIBS)/$(macro).lib) $(if $(9),--blackbox $(9)) \
  -o $(5)/in/ref.v --findings $(5)/findings.txt $$(cat $(2)) > $(5)/ref.log 2>&1
cp $(3) $(5)/in/netlist.v
cp -r $(4)/stages $(5)/in/stages
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files:"; \
  for lib in $(EQUIV_LIBS) $(foreach macro,$(6),$(ASAP7_LIBS)/$(macro).lib); do echo "  - '$$lib'"; done; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(strip $(7)))]"; \
  $(if $(word 2,$(7)),echo "control_rule: off";) \
  echo "reset: {$(subst :,: ,$(subst $(space),$(comma) ,$(strip $(foreach port,$(8),$(port):0))))}"; \
  echo "reset_cycles: 16"; \
  echo "constants: {scan_en: 0, test_mode: 0}"; \
  echo "hints: ['in/stages']"; \
  echo "report_json: 'report.json'"; \
  echo "log_file: 'equiv.log'"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 3600"; } > $(5)/job.yaml
cd $$(realpath $(5)) && $(EQUIV_CMD) --config job.yaml
endef
EQUIV_LIBS = $(wildcard $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
comma = ,
space = $(eval) $(eval)
