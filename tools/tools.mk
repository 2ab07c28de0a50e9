THREADS ?= 4
CPUS ?= 0-3
PINNED = taskset -c $(CPUS)

SYNTHESIZE = $(PINNED) gatesyn tools/synth.tcl
LAYOUT = $(PINNED) laypnr -no_splash -threads $(THREADS) -exit

# the constraints source the sign-off procs for port budgets from here
SIGNOFF_SDC_DIR = /opt/signoff

# hooks sourced by the layout stages
export FLOW_HOOKS = $(CURDIR)/tools/hooks

# the simulator compiles and runs in four states in one call
SIMULATE = $(PINNED) poppy sim
export SIMULATOR = $(SIMULATE)
