# ----------------------------------------------------------------------------
# sim.mk : simulator command of the gate-level and reset checks
# ----------------------------------------------------------------------------

SIM_EXE ?= poppy

# Four states and zero delay: the cells' timing blocks are left out, and every
# register and memory word starts unknown. One thread and a fixed seed keep
# the runs repeatable.
# $(1) file list, $(2) testbench top, $(3) plusargs
SIM_RUN = $(SIM_EXE) sim --threads 1 --seed 1 -nospecify -f $(1) --top $(2) $(3)

# Elaboration alone, to read a netlist back with the cell models
# $(1) file list, $(2) top
SIM_ELAB = $(SIM_EXE) elab --threads 1 -nospecify -f $(1) --top $(2)

# Testbench with the graph cover harness, built in the simulator's
# Verilator-compatible mode as a two-state binary, as the bench runs in
# sign-off.
# $(1) file list, $(2) build folder, $(3) build threads
SIM_COVER_BUILD = $(SIM_EXE) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -DFUNCTIONAL --x-initial unique --x-assign unique --top-module aralia_src_tb \
                  --Mdir $(2) -o cover -j $(3) -f $(1)
