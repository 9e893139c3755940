# Command lines of the synthesis and layout tools. The Makefile includes this file.

THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

SYNTHESIS := $(PIN) gatesyn
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT := LAYOUT_OPTIONS=tools/layout_options.tcl $(PIN) laypnr -no_splash -threads $(THREADS) -exit
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

# synth_cmd: synthesis of $(RTL_FILES) under constraints/func.sdc
synth_cmd = TOP=$(TOP) RTL_FILES="$(RTL_FILES)" RTL_INCLUDES="$(RTL_INCLUDES)" SDC=$(FUNC_SDC) \
	NETLIST=$(1) REPORTS=$(2) THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(SYNTHESIS) tools/synth.tcl

# layout_cmd: one stage script in the layout tool
layout_cmd = $(LAYOUT) $(1)
