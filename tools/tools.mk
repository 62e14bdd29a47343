# Tool commands

TOOL_THREADS ?= 8

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis: tools/synth.tcl KIT OUT STARTS_PER_BEAT THREADS SDC RTL...
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(GATESYN) --run-record $(1)/run.json $(SYNTH_SCRIPT)

# Layout: one session per stage, reading its script
PNR_RUN = $(LAYPNR) -threads $(TOOL_THREADS) -no_init -no_splash -exit -log $(1)

# Timer settings of the hand-off views' sessions
export HANDOFF_TIMER_HOOK := tools/handoff_timer.tcl

# Options of the design repair after placement and at global routing
export REPAIR_DESIGN_HOOK := tools/repair_design.tcl

# Options of the shift-mode reset bound repair at global routing
export RESET_REPAIR_HOOK := tools/reset_repair.tcl

# Equivalence of the synthesized netlist: tools/eqcheck.tcl KIT SYNTH OUT STARTS_PER_BEAT THREADS RTL...
EQUIV_RUN = tclsh tools/eqcheck.tcl

# Four-state simulation: tools/simulate.sh FILE_LIST TOP SEED [PLUSARG...]
SIM_THREADS ?= 4
SIMULATE := tools/simulate.sh
export POPPY SIM_THREADS
