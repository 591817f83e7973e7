# Simulator calls of the project's own netlist checks
#   $(call simulate_netlist,FILELIST,TOP,ARGS)        four-state, cells without timing, picosecond units
#   $(call simulate_pinned,FILELIST,TOP,ARGS)         four-state RTL, picosecond units
#   $(call simulate_bench_netlist,FILELIST,TOP,ARGS)  the testbench's own units on a netlist, cells without timing

CHECK_THREADS ?= 3

simulate_netlist = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --timescale 1ps/1ps --threads $(CHECK_THREADS) $(3)
simulate_pinned = $(SIMULATOR) sim -f $(1) --top $(2) --timescale 1ps/1ps --threads $(CHECK_THREADS) $(3)
simulate_bench_netlist = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) $(3)
