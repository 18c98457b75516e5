# ============================================================================
# tools.mk
# Command lines of synthesis, layout, simulation and equivalence
# ============================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
SIM_TOOL   := poppy

# ---------------------------------------------------------------- synthesis
# $(call synthesize,OUT_DIR): tools/synth.tcl reads its settings from the
# environment. The run record makes an SDC command that fails end the run
# with a non-zero status instead of a warning.
synthesize = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl \
             > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# ---------------------------------------------------------------- layout
# $(call place_and_route,SCRIPT,LOG): a Tcl error in the script ends the
# session with status 1. The layout scripts add the options of
# layout_options.tcl to the commands that it names.
PNR_OPTIONS := tools/layout_options.tcl

place_and_route = PNR_OPTIONS=$(PNR_OPTIONS) $(PNR_TOOL) -no_splash -threads $(THREADS) -exit $(1) \
                  > $(2) 2>&1 || { tail -30 $(2); exit 1; }

# ---------------------------------------------------------------- simulation
# $(call simulate,FILE_LIST,TOP,SEED,LOG)
simulate = $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) \
           -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# ---------------------------------------------------------------- equivalence
# $(call prove_equal,WORK_DIR,TOP,NETLIST,SOURCES,LOG): the reference of
# synthesis against the netlist, by tools/equiv.sh
prove_equal = tools/equiv.sh $(1) $(2) $(3) $(LIB_SLOW) $(5) $(4)

# ---------------------------------------------------------------- four-state
# The four-state reset check's simulator command, without sources
FOURSTATE_SIM = $(SIM_TOOL) sim --threads $(THREADS) --build-threads $(THREADS) --seed 1
