# the team's tools; see tools/README.rst for versions and which one runs each step
GATESYN  ?= gatesyn
LAYPNR   ?= laypnr
POPPY    ?= poppy
EQCHECK  ?= eqcheck
OPENROAD ?= openroad

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR  ?= /opt/signoff
THREADS      ?= 8

# sourced by every layout stage after its constraints
CONSTRAINTS_HOOK ?= tools/hooks/constraints.tcl
# the tool's own commands that the stage scripts call as procs
LAYOUT_HOOKS ?= tools/hooks/layout.tcl

export PLATFORM_DIR SIGNOFF_DIR THREADS CONSTRAINTS_HOOK LAYOUT_HOOKS

# $(call synthesize,LOG): runs tools/synth.tcl on the settings that the caller exports
# (DESIGN, SYNTH_DIR, RTL_FILES, RTL_PARAMETERS, SYNTH_SDC, SYNTH_EFFORT, SLOW_LIBS, MACRO_LIBS,
# TECH_LEF, CELL_LEFS, MACRO_LEFS, DONT_USE_CELLS)
synthesize = $(GATESYN) tools/synth.tcl > $(1) 2>&1

# $(call layout,SCRIPT,LOG): one stage script of flow/, run to its end
layout = $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# $(call draw,SCRIPT,LOG): pictures come from the open tool, which reads the stages' DEF files
draw = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# $(call simulate,FILELIST,TOP,SEED,LOG)
simulate = $(POPPY) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1

# $(call simulate_netlist,FILELIST,TOP,SEED,LOG): as simulate, for a netlist, with the build held to
# THREADS, the kit's flops started at random from SEED and every other register at 0
simulate_netlist = $(POPPY) sim -f $(1) --top $(2) --seed $(3) --build-threads $(THREADS) -initreg random:$(3) --x-initial 0 > $(4) 2>&1

# $(call prove,JOB,LOG): equivalence of a netlist with its reference, by job file
prove = $(EQCHECK) --config $(1) > $(2) 2>&1
