# SYNTHESIS
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# PLACE AND ROUTE
PNR           := laypnr -threads 8 -no_splash -no_init -exit
PNR_VERSION   := $(shell laypnr -version 2>/dev/null)
# Settings that have no OpenROAD command, sourced by the layout steps
PNR_HOOKS     := tools/pnr_hooks.tcl
# Settings of the sessions that write the timing views
PNR_VIEW_HOOKS := tools/view_hooks.tcl

# EQUIVALENCE
EQ_SCRIPT     := tools/eqcheck.sh
EQ_VERSION    := $(shell eqcheck --version 2>/dev/null)
EQ_WALL_S     := 900

# SIMULATION
SIM           := poppy
# Four-state simulation; the bench sets no time unit of its own, so the unit comes from here.
SIM_RUN       := $(SIM) sim --timescale 1ns/1ps
# Netlist runs: the kit's specify blocks are off, so a netlist runs from X with zero delays, on two threads.
NETLIST_SIM_OPTIONS := -nospecify --threads 2
