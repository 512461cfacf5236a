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
# steps that use the layout tool's own commands are hooks in tools/hooks, which the flow sources by name
PNR_HOOKS = $(abspath tools/hooks)
PNR_HOOK_FILES = $(wildcard tools/hooks/*.tcl)
PNR_CMD = FLOW_HOOKS=$(PNR_HOOKS) laypnr -threads $(THREADS) -no_splash -exit

# simulation
SIM_CMD = poppy sim --threads $(THREADS)

# equivalence of a netlist with the RTL, from the folder of its synthesis
EQUIV_CMD = eqcheck

EQUIV_LIBS = $(wildcard $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(ASAP7_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
comma = ,
space = $(eval) $(eval)
