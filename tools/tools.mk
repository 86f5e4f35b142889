# thread count of every tool run
THREADS ?= 8

# synthesis
SYNTH ?= gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1)
SYNTH_RUN = TMPDIR=/tmp $(SYNTH) $(SYNTH_SCRIPT) threads=$(THREADS) effort=$(SYNTH_EFFORT)
SYNTH_REF = TMPDIR=/tmp $(SYNTH) ref --threads $(THREADS) --ignore-assertions

# place and route, with OpenROAD's command line
PNR ?= laypnr -exit -no_init -no_splash -threads $(THREADS)
PNR_VERSION = $(shell laypnr -version 2>&1)

# open layout tools: reports, checks and pictures
OPENROAD ?= openroad -exit -no_init -no_splash -threads $(THREADS)
OPENROAD_GUI ?= openroad -exit -no_init -no_splash -gui
KLAYOUT ?= klayout

# simulation
SIM ?= poppy
SIM_VERSION = $(shell $(SIM) --version 2>&1)
SIM_RUN = $(SIM) sim --threads $(THREADS)
# the simulator's Verilator interface, following Verilator where it parts from the standard: a
# timed binary of a bench with the time unit of sign-off's bench run, built with $(THREADS) jobs
SIM_VERILATE = $(SIM) verilate --poppy-as-verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j $(THREADS)
# a random two-state start of the design's flops for seed $(1); the bench switches the design's
# assertions off until both domains are in reset
SIM_RANDOM_START = --two-state=random:$(1) --two-state-module $(TOP)

# equivalence
EQUIV ?= eqcheck
EQUIV_VERSION = $(shell $(EQUIV) --version 2>&1)
