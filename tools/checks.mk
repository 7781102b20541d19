# Simulator commands of the project's own checks

SIM_TOOL := poppy

# Scan shift on a stitched netlist
# The netlist runs in four states from an unknown start with the kit's cell models, whose specify
# blocks are turned off, so the shift is checked with zero delays. Each chain's length and polarity
# come as plusargs from the chain trace.
SCAN_SIM = $(SIM_TOOL) sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --seed $(CHECK_SEED) \
  --top par_scan_tb -f $(SCAN_PLUSARGS)

# Control outputs after reset on the RTL
# Every register and memory word starts unknown.
XPROP_SIM = $(SIM_TOOL) sim --timescale 1ns/1ps --threads $(THREADS) --seed $(CHECK_SEED) --top par_xprop_tb

# Control outputs after reset on the placed netlist, with the kit's cell models as above
XPROP_NETLIST_SIM = $(SIM_TOOL) sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --seed $(CHECK_SEED) \
  --top par_xprop_tb

# One run of the testbench on the RTL, in four states, with the run's plusargs given after it
BENCH_SIM = $(SIM_TOOL) sim --timescale 1ns/1ps --threads $(THREADS) --seed $(CHECK_SEED) --top par_tb

# The same run on a netlist with the kit's cell models, whose specify blocks are turned off
BENCH_NETLIST_SIM = $(SIM_TOOL) sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --seed $(CHECK_SEED) --top par_tb
