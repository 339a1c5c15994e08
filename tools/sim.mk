SIM_THREADS ?= 2

# simulation command: bench top, file list
# The runs are four-state from X, with specify blocks off, so the gate netlists run with zero delay.
simulate = $(SIM) sim -f $(2) --top $(1) --timescale 1ns/1ps -nospecify --seed 1 \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
