# Command lines of the synthesis, layout, simulation and equivalence tools.
# The root Makefile calls these and names no tool itself.

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# $(call synthesize,TOP,SOURCE_LIST,SDC,OUT_DIR,LOG,BLOCK_LIBS)
synthesize = mkdir -p $(4) $(dir $(5)) && \
  NUM_THREADS=$(NUM_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(6) > $(5) 2>&1 \
  || { tail -30 $(5); exit 1; }

# $(call place_and_route,ENVIRONMENT,SCRIPT,LOG)
place_and_route = mkdir -p $(dir $(3)) && \
  env $(1) $(PNR_TOOL) -exit $(2) > $(3) 2>&1 \
  || { tail -30 $(3); exit 1; }

# $(call layout_rules,ENVIRONMENT,LOG): placement, macro, supply and constraint checks on a
# stage's database; the timer only warns of a constraint that matches nothing, so the log is
# searched for that warning
UNMATCHED_CONSTRAINT := ^\[WARNING STA-[0-9]+\] .*(not found|does nothing)
layout_rules = mkdir -p $(dir $(2)) && \
  { env $(1) $(PNR_TOOL) -exit scripts/check_placed.tcl > $(2) 2>&1 || { tail -12 $(2); exit 1; }; } && \
  { ! grep -E '$(UNMATCHED_CONSTRAINT)' $(2) || { echo "$(2): a constraint matches nothing"; exit 1; }; } && \
  grep '^check_placed' $(2)

# $(call equivalence,DESIGN,SOURCE_LIST,FLOW_DIR,STAGE,WORK_DIR): the stage's netlist against the RTL
EQUIV_BUDGET ?= 1800
equivalence = NUM_THREADS=$(NUM_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) tools/equiv/run.sh $(1) $(2) $(3) $(4) $(5)

# $(call simulate,SOURCE_LIST,TOP,LOG,INCLUDE_DIRS,DEFINES): four-state simulation from X, with cell
# models untimed; fails on a compile error, an $error or a failed assertion
simulate = mkdir -p $(dir $(3)) && \
  $(SIM_TOOL) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --seed 1 \
    $(addprefix -I ,$(4)) $(addprefix -D ,$(5)) > $(3) 2>&1 \
  || { tail -30 $(3); exit 1; }

tool-versions:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do $$tool --version | head -1; done

.PHONY: tool-versions
