# Simulator of the four-state checks
# mk/xcheck.mk and mk/scan.mk include this file and pass FOUR_STATE_SIM or SCAN_SHIFT_SIM to their
# scripts, which add -f LIST --top TOP.

SIM_EXE ?= poppy

# Four states from an unknown start, cell models without their specify blocks, one seed
FOUR_STATE_SIM = $(SIM_EXE) sim --timescale 1ns/1ps -nospecify --seed 1

# Scan shift of a netlist: the same four states and cell models, on at most four threads
SCAN_SHIFT_SIM = $(SIM_EXE) sim --timescale 1ns/1ps -nospecify --seed 1 --threads 4 --build-threads 4

# Unit benches of single modules: four states, one seed
UNIT_SIM = $(SIM_EXE) sim --timescale 1ns/1ps --seed 1

# The shard's testbench outside sign-off: two states from zero, one seed
BENCH_SIM = $(SIM_EXE) sim --timescale 1ns/1ps --seed 1 --x-initial 0

# The same on at most four threads, for benches that run one after another
BENCH_SIM_PINNED = $(BENCH_SIM) --threads 4 --build-threads 4
