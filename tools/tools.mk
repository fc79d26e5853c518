# Programs that run each step, with their own options (see tools/README.rst)

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis: tools/synth.tcl takes its settings from the environment
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# layout: one session a step, no start-up file, fixed threads
LAYOUT = $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit
LAYOUT_HOOKS := tools/hooks

# four-state simulation of a file list (tb/ owns the lists)
SIMULATE = $(SIM_TOOL) sim

# equivalence of a netlist with the RTL, from a job file
EQUIVALENCE = $(EQUIV_TOOL) --config
